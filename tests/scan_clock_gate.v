// The kit's Liberty gives the integrated clock gates as a state table, which
// the cell models read from Liberty leave out. ICGx5 is the same gate with a
// stronger output, which the top's clock tree stage puts in for a gate that
// drives far.
module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enabled;

  always @*
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
