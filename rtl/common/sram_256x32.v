module sram_256x32 (
  input clk,
  input ce,
  input we,
  input [7:0] addr,
  input [31:0] wdata,
  output [31:0] rdata,
  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output bist_fail
);

  wire bist_in_range;
  wire macro_ce;
  wire macro_we;
  wire [7:0] macro_addr;
  wire [31:0] macro_wdata;
  wire [31:0] macro_rdata;
  wire mismatch;
  reg check_valid;
  reg check_data;
  reg fail;

  assign bist_in_range = 1'b1;

  // port mux
  assign macro_ce = bist_active ? (bist_in_range & (bist_write | bist_read)) : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr[7:0] : addr;
  assign macro_wdata = bist_active ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata;

  // comparator
  always @(posedge clk) begin
    check_valid <= bist_active & bist_read & bist_in_range;
    check_data <= bist_data;
  end

  assign mismatch = |(macro_rdata ^ {32{check_data}});

  // fail bit has no reset, so it survives rst_n until bist_clear
  always @(posedge clk) begin
    if (bist_clear)
      fail <= 1'b0;
    else if (check_valid & mismatch)
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
