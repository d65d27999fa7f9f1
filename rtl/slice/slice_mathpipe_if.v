module slice_mathpipe_if (
  input core_clk,
  input rst_n,
  input scan_en,
  input iss_valid,
  input iss_to_mp,
  output mp_credit_ready,
  input dispatch,
  input [5:0] dispatch_opcode,
  input [2:0] dispatch_warp,
  input [1:0] dispatch_quarter,
  input [4:0] dispatch_dst,
  input [7:0] dispatch_mask,
  input [2:0] dispatch_read,
  input [767:0] dispatch_operand,
  output reg mp_op_valid,
  output reg [22:0] mp_op_tag,
  output reg [255:0] mp_op_a,
  output reg [255:0] mp_op_b,
  output reg [255:0] mp_op_c,
  input mp_op_credit,
  input mp_res_valid,
  input [17:0] mp_res_tag,
  input [255:0] mp_res_data,
  output mp_res_credit,
  input result_pop,
  output [17:0] result_tag,
  output [255:0] result_data,
  output [3:0] result_target,
  output idle
);

  reg [3:0] op_credit;
  reg [3:0] unreserved;
  wire op_clk;
  wire issue_to_mp;
  wire [1:0] kind;
  wire [2:0] function_code;
  wire [255:0] lane_a;
  wire [255:0] lane_b;
  wire [255:0] lane_c;
  wire result_empty;
  wire [3:0] op_credit_kept;
  wire [3:0] op_credit_spent;
  wire [3:0] unreserved_kept;
  wire [3:0] unreserved_spent;

  // kind 1 load, 2 store, 0 math
  assign kind = (dispatch_opcode == 6'h28) ? 2'd1 : (dispatch_opcode == 6'h29) ? 2'd2 : 2'd0;
  assign function_code = (kind == 2'd0) ? dispatch_opcode[2:0] : 3'd0;

  // inactive threads and unread operands leave as zero
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_thread
      assign lane_a[32*t +: 32] = {32{dispatch_mask[t] & dispatch_read[0]}} & dispatch_operand[32*t +: 32];
      assign lane_b[32*t +: 32] = {32{dispatch_mask[t] & dispatch_read[1]}} & dispatch_operand[256 + 32*t +: 32];
      assign lane_c[32*t +: 32] = {32{dispatch_mask[t] & dispatch_read[2]}} & dispatch_operand[512 + 32*t +: 32];
    end
  endgenerate

  // op register on the pins
  clock_gate u_op_gate (
    .clk(core_clk),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always @(posedge op_clk) begin
    mp_op_tag <= {kind, function_code, dispatch_warp, dispatch_quarter, dispatch_dst, dispatch_mask};
    mp_op_a <= lane_a;
    mp_op_b <= lane_b;
    mp_op_c <= lane_c;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      mp_op_valid <= 1'b0;
    else
      mp_op_valid <= dispatch;
  end

  // op credits held, and those not yet promised to an issued op; both
  // counts are ready before mp_op_credit, which selects late
  assign issue_to_mp = iss_valid & iss_to_mp;
  assign op_credit_kept = mp_op_valid ? op_credit : op_credit + 4'd1;
  assign op_credit_spent = mp_op_valid ? op_credit - 4'd1 : op_credit;
  assign unreserved_kept = issue_to_mp ? unreserved : unreserved + 4'd1;
  assign unreserved_spent = issue_to_mp ? unreserved - 4'd1 : unreserved;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      op_credit <= 4'd8;
      unreserved <= 4'd8;
    end else begin
      op_credit <= mp_op_credit ? op_credit_kept : op_credit_spent;
      unreserved <= mp_op_credit ? unreserved_kept : unreserved_spent;
    end
  end

  // a credit arriving this cycle is counted from the next one
  assign mp_credit_ready = (unreserved >= 4'd2) | ((unreserved == 4'd1) & ~issue_to_mp);

  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (op_credit <= 4'd8);
      assert (unreserved <= op_credit);
      assert (!(mp_op_valid && op_credit == 4'd0));
      assert (!(issue_to_mp && unreserved == 4'd0));
    end
  end

  // result buffer
  slice_return_buffer #(
    .DEPTH(8),
    .COUNT_BITS(4)
  ) u_result_buffer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(mp_res_valid),
    .in_tag(mp_res_tag),
    .in_data(mp_res_data),
    .pop(result_pop),
    .head_tag(result_tag),
    .head_data(result_data),
    .head_target(result_target),
    .credit(mp_res_credit),
    .empty(result_empty)
  );

  assign idle = result_empty & ~mp_op_valid & (op_credit == 4'd8);

endmodule
