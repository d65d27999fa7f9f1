module slice_status (
  input clk,
  input mid_reset_n,
  input [3:0] column_reset_n,
  input [7:0] slice_idle,
  input [63:0] slice_done,
  input [7:0] slice_error,
  input [79:0] slice_bist_fail,
  input [7:0] slice_arrive_valid,
  input [23:0] slice_arrive_warp,
  input [31:0] slice_arrive_id,
  output reg [7:0] idle,
  output reg [63:0] done,
  output reg [7:0] error,
  output reg [79:0] bist_fail,
  output reg [7:0] arrive_valid,
  output reg [23:0] arrive_warp,
  output reg [31:0] arrive_id
);

  reg [7:0] column_idle;
  reg [63:0] column_done;
  reg [7:0] column_error;
  reg [79:0] column_bist_fail;
  reg [7:0] column_arrive_valid;
  reg [23:0] column_arrive_warp;
  reg [31:0] column_arrive_id;

  integer slice;

  // column stops
  always @(posedge clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!column_reset_n[slice % 4]) begin
        column_idle[slice] <= 1'b0;
        column_done[8*slice +: 8] <= 8'hff;
        column_error[slice] <= 1'b0;
        column_arrive_valid[slice] <= 1'b0;
      end else begin
        column_idle[slice] <= slice_idle[slice];
        column_done[8*slice +: 8] <= slice_done[8*slice +: 8];
        column_error[slice] <= slice_error[slice];
        column_arrive_valid[slice] <= slice_arrive_valid[slice];
      end
    end
  end

  // memory BIST results are kept through a core reset, so they take no reset here
  always @(posedge clk) begin
    column_bist_fail <= slice_bist_fail;
    column_arrive_warp <= slice_arrive_warp;
    column_arrive_id <= slice_arrive_id;
  end

  // mid-spine stage
  always @(posedge clk) begin
    if (!mid_reset_n) begin
      idle <= 8'd0;
      done <= {64{1'b1}};
      error <= 8'd0;
      arrive_valid <= 8'd0;
    end else begin
      idle <= column_idle;
      done <= column_done;
      error <= column_error;
      arrive_valid <= column_arrive_valid;
    end
  end

  always @(posedge clk) begin
    bist_fail <= column_bist_fail;
    arrive_warp <= column_arrive_warp;
    arrive_id <= column_arrive_id;
  end

endmodule
