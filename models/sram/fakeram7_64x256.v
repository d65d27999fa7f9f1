module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // a write reads out the old row, as the kit model does
  // rd_out holds while ce_in is low
  // The stuck-at-0 bit of the memory BIST test is matched on the row first,
  // so the instance path is compared only on a read of the faulty row.
  always @(posedge clk) begin
    if (ce_in) begin
      if (int'(addr_in) == bench_faults::fault_row && bench_faults::is_fault($sformatf("%m")))
        rd_out <= mem[addr_in] & ~(256'(1) << bench_faults::fault_bit);
      else
        rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
