module clock_mux (
  input clk0,
  input clk1,
  input select,
  output clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
