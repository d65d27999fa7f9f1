module broach_slice #(
  parameter NUM_COLLECTORS = 3
) (
  input core_clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out,

  input op0_valid,
  input [95:0] op0_data,
  input op1_valid,
  input [95:0] op1_data,
  output fetch_valid,
  input fetch_ready,
  output [36:0] fetch_req,
  input ld_valid,
  input [17:0] ld_tag,
  input [255:0] ld_data,
  output ld_credit,
  output tbar_arrive_valid,
  output [2:0] tbar_arrive_warp,
  output [3:0] tbar_arrive_id,
  input tbar_release_valid,
  input [3:0] tbar_release_id,
  input [2:0] cfg_slice_id,
  input cfg_launch_valid,
  input [2:0] cfg_launch_warp,
  input [31:0] cfg_launch_pc,
  input cfg_quiesce,
  output cfg_idle,
  output [7:0] cfg_done,
  output cfg_error,
  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output [9:0] bist_fail,

  output mp_op_valid,
  output [22:0] mp_op_tag,
  output [255:0] mp_op_a,
  output [255:0] mp_op_b,
  output [255:0] mp_op_c,
  input mp_op_credit,
  input mp_res_valid,
  input [17:0] mp_res_tag,
  input [255:0] mp_res_data,
  output mp_res_credit
);

  localparam N = NUM_COLLECTORS;

  wire iss_valid;
  wire [2:0] iss_warp;
  wire [1:0] iss_quarter;
  wire [7:0] iss_mask;
  wire [5:0] iss_opcode;
  wire [4:0] iss_dst;
  wire [4:0] iss_src_a;
  wire [4:0] iss_src_b;
  wire [4:0] iss_src_c;
  wire [2:0] iss_read;
  wire iss_write;
  wire iss_to_mp;
  wire [29:0] iss_imm;
  wire [31:0] iss_pc;
  wire iss_ready;
  wire mp_credit_ready;
  wire [N-1:0] col_valid;
  wire [3*N-1:0] col_warp;
  wire [15*N-1:0] col_src;
  wire [3*N-1:0] col_unread;
  wire [3:0] wr_done;
  wire [11:0] wr_done_warp;
  wire [19:0] wr_done_dst;
  wire pc_valid;
  wire [2:0] pc_warp;
  wire [1:0] pc_quarter;
  wire [255:0] pc_next;
  wire datapath_idle;
  wire [8:0] unused_scan;
  reg bist_active_port;
  reg [7:0] bist_addr_port;
  reg bist_write_port;
  reg bist_read_port;
  reg bist_data_port;
  reg bist_clear_port;

  // chains are stitched in the layout flow
  assign scan_out = 8'd0;
  assign unused_scan = {test_mode, scan_in};

  // bist commands registered at the pins
  // Each command fans out to the input muxes of every SRAM, so it takes a
  // register here rather than the port budget in front of that tree. The
  // controller's drain covers the extra cycle before the fail bits.
  always @(posedge core_clk) begin
    bist_active_port <= bist_active;
    bist_addr_port <= bist_addr;
    bist_write_port <= bist_write;
    bist_read_port <= bist_read;
    bist_data_port <= bist_data;
    bist_clear_port <= bist_clear;
  end

  slice_control #(
    .NUM_COLLECTORS(N)
  ) u_control (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op0_valid(op0_valid),
    .op0_data(op0_data),
    .op1_valid(op1_valid),
    .op1_data(op1_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_req(fetch_req),
    .tbar_arrive_valid(tbar_arrive_valid),
    .tbar_arrive_warp(tbar_arrive_warp),
    .tbar_arrive_id(tbar_arrive_id),
    .tbar_release_valid(tbar_release_valid),
    .tbar_release_id(tbar_release_id),
    .cfg_launch_valid(cfg_launch_valid),
    .cfg_launch_warp(cfg_launch_warp),
    .cfg_launch_pc(cfg_launch_pc),
    .cfg_quiesce(cfg_quiesce),
    .cfg_idle(cfg_idle),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .iss_valid(iss_valid),
    .iss_warp(iss_warp),
    .iss_quarter(iss_quarter),
    .iss_mask(iss_mask),
    .iss_opcode(iss_opcode),
    .iss_dst(iss_dst),
    .iss_src_a(iss_src_a),
    .iss_src_b(iss_src_b),
    .iss_src_c(iss_src_c),
    .iss_read(iss_read),
    .iss_write(iss_write),
    .iss_to_mp(iss_to_mp),
    .iss_imm(iss_imm),
    .iss_pc(iss_pc),
    .iss_ready(iss_ready),
    .mp_credit_ready(mp_credit_ready),
    .col_valid(col_valid),
    .col_warp(col_warp),
    .col_src(col_src),
    .col_unread(col_unread),
    .wr_done(wr_done),
    .wr_done_warp(wr_done_warp),
    .wr_done_dst(wr_done_dst),
    .pc_valid(pc_valid),
    .pc_warp(pc_warp),
    .pc_quarter(pc_quarter),
    .pc_next(pc_next),
    .datapath_idle(datapath_idle),
    .bist_active(bist_active_port),
    .bist_addr(bist_addr_port),
    .bist_write(bist_write_port),
    .bist_read(bist_read_port),
    .bist_data(bist_data_port),
    .bist_clear(bist_clear_port),
    .bist_fail(bist_fail[9:8])
  );

  slice_datapath #(
    .NUM_COLLECTORS(N)
  ) u_datapath (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_slice_id(cfg_slice_id),
    .iss_valid(iss_valid),
    .iss_warp(iss_warp),
    .iss_quarter(iss_quarter),
    .iss_mask(iss_mask),
    .iss_opcode(iss_opcode),
    .iss_dst(iss_dst),
    .iss_src_a(iss_src_a),
    .iss_src_b(iss_src_b),
    .iss_src_c(iss_src_c),
    .iss_read(iss_read),
    .iss_write(iss_write),
    .iss_to_mp(iss_to_mp),
    .iss_imm(iss_imm),
    .iss_pc(iss_pc),
    .iss_ready(iss_ready),
    .mp_credit_ready(mp_credit_ready),
    .col_valid(col_valid),
    .col_warp(col_warp),
    .col_src(col_src),
    .col_unread(col_unread),
    .wr_done(wr_done),
    .wr_done_warp(wr_done_warp),
    .wr_done_dst(wr_done_dst),
    .pc_valid(pc_valid),
    .pc_warp(pc_warp),
    .pc_quarter(pc_quarter),
    .pc_next(pc_next),
    .datapath_idle(datapath_idle),
    .mp_op_valid(mp_op_valid),
    .mp_op_tag(mp_op_tag),
    .mp_op_a(mp_op_a),
    .mp_op_b(mp_op_b),
    .mp_op_c(mp_op_c),
    .mp_op_credit(mp_op_credit),
    .mp_res_valid(mp_res_valid),
    .mp_res_tag(mp_res_tag),
    .mp_res_data(mp_res_data),
    .mp_res_credit(mp_res_credit),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .bist_active(bist_active_port),
    .bist_addr(bist_addr_port),
    .bist_write(bist_write_port),
    .bist_read(bist_read_port),
    .bist_data(bist_data_port),
    .bist_clear(bist_clear_port),
    .bist_fail(bist_fail[7:0])
  );

endmodule
