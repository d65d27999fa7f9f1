module slice_control #(
  parameter NUM_COLLECTORS = 4
) (
  input core_clk,
  input rst_n,
  input scan_en,

  input op0_valid,
  input [95:0] op0_data,
  input op1_valid,
  input [95:0] op1_data,
  output fetch_valid,
  input fetch_ready,
  output [36:0] fetch_req,

  output tbar_arrive_valid,
  output [2:0] tbar_arrive_warp,
  output [3:0] tbar_arrive_id,
  input tbar_release_valid,
  input [3:0] tbar_release_id,

  input cfg_launch_valid,
  input [2:0] cfg_launch_warp,
  input [31:0] cfg_launch_pc,
  input cfg_quiesce,
  output reg cfg_idle,
  output [7:0] cfg_done,
  output cfg_error,

  output iss_valid,
  output [2:0] iss_warp,
  output [1:0] iss_quarter,
  output [7:0] iss_mask,
  output [5:0] iss_opcode,
  output [4:0] iss_dst,
  output [4:0] iss_src_a,
  output [4:0] iss_src_b,
  output [4:0] iss_src_c,
  output [2:0] iss_read,
  output iss_write,
  output iss_to_mp,
  output [29:0] iss_imm,
  output [31:0] iss_pc,
  input iss_ready,
  input mp_credit_ready,

  input [NUM_COLLECTORS-1:0] col_valid,
  input [3*NUM_COLLECTORS-1:0] col_warp,
  input [15*NUM_COLLECTORS-1:0] col_src,
  input [3*NUM_COLLECTORS-1:0] col_unread,

  input [3:0] wr_done,
  input [11:0] wr_done_warp,
  input [19:0] wr_done_dst,

  input pc_valid,
  input [2:0] pc_warp,
  input [1:0] pc_quarter,
  input [255:0] pc_next,

  input datapath_idle,

  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output [1:0] bist_fail
);

  // configuration inputs, registered at the edge
  reg launch_valid;
  reg [2:0] launch_warp;
  reg [31:0] launch_pc;
  reg quiesce;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_warp <= 3'd0;
      launch_pc <= 32'd0;
      quiesce <= 1'b0;
    end else begin
      launch_valid <= cfg_launch_valid;
      launch_warp <= cfg_launch_warp;
      launch_pc <= cfg_launch_pc;
      quiesce <= cfg_quiesce;
    end
  end

  // instruction buffer
  wire req_valid;
  wire [2:0] req_warp;
  wire req_entry;
  wire [31:0] req_pc;
  wire [7:0] head_ready;
  wire [7:0] head;
  wire [703:0] head_op;
  wire [87:0] head_kind;
  wire [15:0] entry_reserved;
  wire [511:0] entry_pc;
  wire [7:0] free_any;
  wire [7:0] free_slot;
  wire [7:0] head_new;
  wire pending_any;
  wire live_valid;
  wire [2:0] live_warp;
  wire live_entry;
  wire live_value;
  wire [7:0] warp_gen;

  // scheduler
  wire select_first;
  wire select_last;
  wire select_control;
  wire select_retire;
  wire select_exit;
  wire select_sync;
  wire [3:0] select_barrier;
  wire [7:0] started;
  wire iss_control;
  wire [7:0] select_hot;
  wire [7:0] retire_hot;

  // warp state
  wire [255:0] warp_active;
  wire [255:0] warp_master;
  wire [7:0] waiting;
  wire [7:0] can_start;
  wire [7:0] claim_ok;
  wire [7:0] control_block;
  wire [7:0] can_fetch;
  wire capture_valid;
  wire [2:0] capture_warp;
  wire [31:0] capture_pc;
  wire capture_low_ones;
  wire capture_skip;
  wire convergence_idle;

  // barriers
  wire sequencer_start;
  wire [1:0] sequencer_kind;
  wire [2:0] sequencer_warp;
  wire [7:0] sequencer_hot;
  wire [3:0] sequencer_barrier;
  wire [31:0] sequencer_active;
  wire [31:0] sequencer_exited;
  wire sequencer_busy;
  wire [7:0] set_any;
  wire effect_valid;
  wire [2:0] effect_warp;
  wire [31:0] effect_park;
  wire [31:0] effect_unpark;
  wire recheck_done;
  wire [2:0] recheck_warp;
  wire recheck_released;
  wire [7:0] arrive_hot;
  wire [31:0] arrive_ids;
  wire release_valid;
  wire [3:0] release_id;
  wire tbar_idle;

  wire [255:0] busy;
  wire scoreboard_clear;

  slice_ibuf u_ibuf (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op0_valid(op0_valid),
    .op0_data(op0_data),
    .op1_valid(op1_valid),
    .op1_data(op1_data),
    .req_valid(req_valid),
    .req_warp(req_warp),
    .req_entry(req_entry),
    .req_pc(req_pc),
    .retire_hot(retire_hot),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .live_valid(live_valid),
    .live_warp(live_warp),
    .live_entry(live_entry),
    .live_in(live_value),
    .warp_gen(warp_gen),
    .head_ready(head_ready),
    .head(head),
    .head_op(head_op),
    .head_kind(head_kind),
    .entry_reserved(entry_reserved),
    .entry_pc(entry_pc),
    .free_any(free_any),
    .free_slot(free_slot),
    .head_new(head_new),
    .pending_any(pending_any)
  );

  slice_fetch u_fetch (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .can_fetch(can_fetch),
    .free_any(free_any),
    .free_slot(free_slot),
    .warp_gen(warp_gen),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .launch_pc(launch_pc),
    .cap_valid(capture_valid),
    .cap_warp(capture_warp),
    .cap_pc(capture_pc),
    .cap_low_ones(capture_low_ones),
    .cap_skip(capture_skip),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_req(fetch_req),
    .req_valid(req_valid),
    .req_warp(req_warp),
    .req_entry(req_entry),
    .req_pc(req_pc)
  );

  slice_scheduler #(
    .NUM_COLLECTORS(NUM_COLLECTORS)
  ) u_scheduler (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .head_ready(head_ready),
    .head_op(head_op),
    .head_kind(head_kind),
    .head_new(head_new),
    .warp_active(warp_active),
    .warp_master(warp_master),
    .can_start(can_start),
    .waiting(waiting),
    .claim_ok(claim_ok),
    .control_block(control_block),
    .busy(busy),
    .col_valid(col_valid),
    .col_warp(col_warp),
    .col_src(col_src),
    .col_unread(col_unread),
    .iss_ready(iss_ready),
    .mp_credit_ready(mp_credit_ready),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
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
    .iss_control(iss_control),
    .select_first(select_first),
    .select_last(select_last),
    .select_control(select_control),
    .select_retire(select_retire),
    .select_exit(select_exit),
    .select_sync(select_sync),
    .select_barrier(select_barrier),
    .select_hot(select_hot),
    .retire_hot(retire_hot),
    .started(started)
  );

  slice_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .count_up(iss_valid & iss_write),
    .count_up_warp(iss_warp),
    .count_up_quarter(iss_quarter),
    .count_up_dst(iss_dst),
    .wr_done(wr_done),
    .wr_done_warp(wr_done_warp),
    .wr_done_dst(wr_done_dst),
    .busy(busy),
    .clear(scoreboard_clear)
  );

  slice_convergence u_convergence (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .launch_pc(launch_pc),
    .select_first(select_first),
    .select_last(select_last),
    .select_control(select_control),
    .select_retire(select_retire),
    .select_exit(select_exit),
    .select_sync(select_sync),
    .select_barrier(select_barrier),
    .select_hot(select_hot),
    .started(started),
    .iss_valid(iss_valid),
    .iss_warp(iss_warp),
    .iss_control(iss_control),
    .head_ready(head_ready),
    .head(head),
    .head_op(head_op),
    .head_kind(head_kind),
    .entry_reserved(entry_reserved),
    .entry_pc(entry_pc),
    .pc_valid(pc_valid),
    .pc_warp(pc_warp),
    .pc_quarter(pc_quarter),
    .pc_next(pc_next),
    .sequencer_busy(sequencer_busy),
    .set_any(set_any),
    .effect_valid(effect_valid),
    .effect_warp(effect_warp),
    .effect_park(effect_park),
    .effect_unpark(effect_unpark),
    .recheck_done(recheck_done),
    .recheck_warp(recheck_warp),
    .recheck_released(recheck_released),
    .release_valid(release_valid),
    .release_id(release_id),
    .warp_active(warp_active),
    .warp_master(warp_master),
    .warp_gen(warp_gen),
    .waiting(waiting),
    .done(cfg_done),
    .can_start(can_start),
    .claim_ok(claim_ok),
    .control_block(control_block),
    .can_fetch(can_fetch),
    .sequencer_start(sequencer_start),
    .sequencer_kind(sequencer_kind),
    .sequencer_warp(sequencer_warp),
    .sequencer_hot(sequencer_hot),
    .sequencer_barrier(sequencer_barrier),
    .sequencer_active(sequencer_active),
    .sequencer_exited(sequencer_exited),
    .capture_valid(capture_valid),
    .capture_warp(capture_warp),
    .capture_pc(capture_pc),
    .capture_low_ones(capture_low_ones),
    .capture_skip(capture_skip),
    .live_valid(live_valid),
    .live_warp(live_warp),
    .live_entry(live_entry),
    .live_value(live_value),
    .arrive_hot(arrive_hot),
    .arrive_ids(arrive_ids),
    .idle(convergence_idle),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  slice_barriers u_barriers (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .start_valid(sequencer_start),
    .start_kind(sequencer_kind),
    .start_warp(sequencer_warp),
    .start_hot(sequencer_hot),
    .start_barrier(sequencer_barrier),
    .start_active(sequencer_active),
    .start_exited(sequencer_exited),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .busy(sequencer_busy),
    .set_any(set_any),
    .effect_valid(effect_valid),
    .effect_warp(effect_warp),
    .effect_park(effect_park),
    .effect_unpark(effect_unpark),
    .recheck_done(recheck_done),
    .recheck_warp(recheck_warp),
    .recheck_released(recheck_released),
    .error(cfg_error),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  slice_tbar u_tbar (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .arrive_hot(arrive_hot),
    .arrive_ids(arrive_ids),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .tbar_release_valid(tbar_release_valid),
    .tbar_release_id(tbar_release_id),
    .release_valid(release_valid),
    .release_id(release_id),
    .tbar_arrive_valid(tbar_arrive_valid),
    .tbar_arrive_warp(tbar_arrive_warp),
    .tbar_arrive_id(tbar_arrive_id),
    .idle(tbar_idle)
  );

  // nothing outstanding
  always @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= datapath_idle & ~pending_any & ~fetch_valid & ~iss_valid & scoreboard_clear
                & ~sequencer_busy & convergence_idle & tbar_idle;
    end
  end

endmodule
