module reset_synchronizer (
  input clk,
  input reset_in_n,
  input test_mode,
  output reset_out_n
);

  wire synchronized_n;

  synchronizer u_sync (
    .clk(clk),
    .d(reset_in_n),
    .q(synchronized_n)
  );

  assign reset_out_n = synchronized_n | test_mode;

endmodule
