module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  wire fault_here;
  wire [127:0] fault_mask;

  // stuck-at-0 bit for the memory BIST test
  assign fault_here = (int'(addr_in) == bench_faults::fault_row) && ($sformatf("%m") == bench_faults::fault_instance);
  assign fault_mask = fault_here ? ~(128'(1) << bench_faults::fault_bit) : {128{1'b1}};

  // a write reads out the old row, as the kit model does
  // rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] & fault_mask;
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
