module cfg_clock_divider (
  input core_clk,
  input full_reset_n,
  input scan_en,
  output cfg_clk,
  output phase
);

  reg enable;

  // gate held open while both resets are asserted, so the cfg registers see edges
  always @(posedge core_clk) begin
    if (!full_reset_n)
      enable <= 1'b1;
    else
      enable <= ~enable;
  end

  clock_gate u_gate (
    .clk(core_clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  assign phase = enable;

endmodule
