module instruction_spine (
  input clk,
  input west_reset_n,
  input mid_reset_n,
  input [3:0] column_reset_n,
  input scan_en,
  input slices_running,
  input inst_valid0,
  input inst_valid1,
  output inst_ready0,
  output inst_ready1,
  input [95:0] inst_op0,
  input [95:0] inst_op1,
  output reg [7:0] op0_valid,
  output reg [7:0] op1_valid,
  output [383:0] op0_column_data,
  output [383:0] op1_column_data,
  output empty
);

  reg [1:0] ready_q;
  reg [1:0] ingress_valid;
  reg [95:0] ingress_op0;
  reg [95:0] ingress_op1;
  reg [1:0] mid_valid;
  reg [95:0] mid_op0;
  reg [95:0] mid_op1;
  wire [2:0] mid_slice0;
  wire [2:0] mid_slice1;
  wire [3:0] column_load0;
  wire [3:0] column_load1;
  wire [3:0] column_clk0;
  wire [3:0] column_clk1;

  integer slice;

  // west ingress
  always @(posedge clk) begin
    if (!west_reset_n) begin
      ready_q <= 2'b00;
      ingress_valid <= 2'b00;
    end else begin
      ready_q <= {2{slices_running}};
      ingress_valid <= {inst_valid1 & ready_q[1], inst_valid0 & ready_q[0]};
    end
  end

  always @(posedge clk) begin
    ingress_op0 <= inst_op0;
    ingress_op1 <= inst_op1;
  end

  assign inst_ready0 = ready_q[0];
  assign inst_ready1 = ready_q[1];

  // mid-spine stage
  always @(posedge clk) begin
    if (!mid_reset_n)
      mid_valid <= 2'b00;
    else
      mid_valid <= ingress_valid;
  end

  always @(posedge clk) begin
    mid_op0 <= ingress_op0;
    mid_op1 <= ingress_op1;
  end

  assign mid_slice0 = mid_op0[95:93];
  assign mid_slice1 = mid_op1[95:93];

  // column stops, one valid per slice and the op shared by the column's two slices
  always @(posedge clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!column_reset_n[slice % 4]) begin
        op0_valid[slice] <= 1'b0;
        op1_valid[slice] <= 1'b0;
      end else begin
        op0_valid[slice] <= mid_valid[0] & (mid_slice0 == slice[2:0]);
        op1_valid[slice] <= mid_valid[1] & (mid_slice1 == slice[2:0]);
      end
    end
  end

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      reg [95:0] column_op0;
      reg [95:0] column_op1;

      assign column_load0[column] = mid_valid[0] & (mid_slice0[1:0] == column);
      assign column_load1[column] = mid_valid[1] & (mid_slice1[1:0] == column);

      clock_gate u_gate0 (
        .clk(clk),
        .enable(column_load0[column]),
        .test_enable(scan_en),
        .gated_clk(column_clk0[column])
      );

      clock_gate u_gate1 (
        .clk(clk),
        .enable(column_load1[column]),
        .test_enable(scan_en),
        .gated_clk(column_clk1[column])
      );

      always @(posedge column_clk0[column]) begin
        column_op0 <= mid_op0;
      end

      always @(posedge column_clk1[column]) begin
        column_op1 <= mid_op1;
      end

      assign op0_column_data[96*column +: 96] = column_op0;
      assign op1_column_data[96*column +: 96] = column_op1;
    end
  endgenerate

  assign empty = ~|ingress_valid & ~|mid_valid & ~|op0_valid & ~|op1_valid;

endmodule
