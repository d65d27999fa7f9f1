module reset_pipeline (
  input clk,
  input core_reset_n,
  input cfg_reset_n,
  input hold_slices,
  output reg full_reset_n,
  output reg west_reset_n,
  output reg mid_reset_n,
  output reg east_reset_n,
  output reg [3:0] column_reset_n,
  output reg [7:0] slice_rst_n,
  output reg west_slices_running,
  output reg east_slices_running
);

  reg slice_west_n;
  reg slice_mid_n;
  reg west_copy_n;

  integer column;
  integer slice;

  // configuration registers and the cfg_clk divider reset only while both resets are asserted
  always @(posedge clk) begin
    full_reset_n <= core_reset_n | cfg_reset_n;
  end

  // block's own units
  always @(posedge clk) begin
    west_reset_n <= core_reset_n;
    mid_reset_n <= west_reset_n;
    east_reset_n <= mid_reset_n;
    for (column = 0; column < 4; column = column + 1)
      column_reset_n[column] <= mid_reset_n;
  end

  // slice resets, with the hold
  always @(posedge clk) begin
    slice_west_n <= core_reset_n & ~hold_slices;
    slice_mid_n <= slice_west_n;
    for (slice = 0; slice < 8; slice = slice + 1)
      slice_rst_n[slice] <= slice_mid_n;
  end

  // west and east copies of the slices' last stage, for ready outputs and status
  always @(posedge clk) begin
    west_copy_n <= slice_west_n;
    west_slices_running <= west_copy_n;
    east_slices_running <= slice_mid_n;
  end

endmodule
