module slice_load_if (
  input core_clk,
  input rst_n,
  input scan_en,
  input ld_valid,
  input [17:0] ld_tag,
  input [255:0] ld_data,
  output ld_credit,
  input load_pop,
  output [17:0] load_tag,
  output [255:0] load_data,
  output [3:0] load_target,
  output idle
);

  slice_return_buffer #(
    .DEPTH(4),
    .COUNT_BITS(3)
  ) u_load_buffer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ld_valid),
    .in_tag(ld_tag),
    .in_data(ld_data),
    .pop(load_pop),
    .head_tag(load_tag),
    .head_data(load_data),
    .head_target(load_target),
    .credit(ld_credit),
    .empty(idle)
  );

endmodule
