module broach_sm (
  input core_clk,
  input core_rst_n,
  input cfg_rst_n,
  input scan_clk,
  input scan_en,
  input test_mode,
  input [67:0] scan_in,
  output [67:0] scan_out,
  input inst_valid0,
  output inst_ready0,
  input [95:0] inst_op0,
  input inst_valid1,
  output inst_ready1,
  input [95:0] inst_op1,
  output fetch_valid0,
  input fetch_ready0,
  output [39:0] fetch_req0,
  output fetch_valid1,
  input fetch_ready1,
  output [39:0] fetch_req1,
  input axi_awvalid,
  output axi_awready,
  input [11:0] axi_awaddr,
  input axi_wvalid,
  output axi_wready,
  input [31:0] axi_wdata,
  input [3:0] axi_wstrb,
  output axi_bvalid,
  input axi_bready,
  output [1:0] axi_bresp,
  input axi_arvalid,
  output axi_arready,
  input [11:0] axi_araddr,
  output axi_rvalid,
  input axi_rready,
  output [31:0] axi_rdata,
  output [1:0] axi_rresp,
  output axi_phase,
  output mp0_op_valid,
  output [22:0] mp0_op_tag,
  output [255:0] mp0_op_a,
  output [255:0] mp0_op_b,
  output [255:0] mp0_op_c,
  input mp0_op_credit,
  input mp0_res_valid,
  input [17:0] mp0_res_tag,
  input [255:0] mp0_res_data,
  output mp0_res_credit,
  output mp1_op_valid,
  output [22:0] mp1_op_tag,
  output [255:0] mp1_op_a,
  output [255:0] mp1_op_b,
  output [255:0] mp1_op_c,
  input mp1_op_credit,
  input mp1_res_valid,
  input [17:0] mp1_res_tag,
  input [255:0] mp1_res_data,
  output mp1_res_credit,
  output mp2_op_valid,
  output [22:0] mp2_op_tag,
  output [255:0] mp2_op_a,
  output [255:0] mp2_op_b,
  output [255:0] mp2_op_c,
  input mp2_op_credit,
  input mp2_res_valid,
  input [17:0] mp2_res_tag,
  input [255:0] mp2_res_data,
  output mp2_res_credit,
  output mp3_op_valid,
  output [22:0] mp3_op_tag,
  output [255:0] mp3_op_a,
  output [255:0] mp3_op_b,
  output [255:0] mp3_op_c,
  input mp3_op_credit,
  input mp3_res_valid,
  input [17:0] mp3_res_tag,
  input [255:0] mp3_res_data,
  output mp3_res_credit,
  output mp4_op_valid,
  output [22:0] mp4_op_tag,
  output [255:0] mp4_op_a,
  output [255:0] mp4_op_b,
  output [255:0] mp4_op_c,
  input mp4_op_credit,
  input mp4_res_valid,
  input [17:0] mp4_res_tag,
  input [255:0] mp4_res_data,
  output mp4_res_credit,
  output mp5_op_valid,
  output [22:0] mp5_op_tag,
  output [255:0] mp5_op_a,
  output [255:0] mp5_op_b,
  output [255:0] mp5_op_c,
  input mp5_op_credit,
  input mp5_res_valid,
  input [17:0] mp5_res_tag,
  input [255:0] mp5_res_data,
  output mp5_res_credit,
  output mp6_op_valid,
  output [22:0] mp6_op_tag,
  output [255:0] mp6_op_a,
  output [255:0] mp6_op_b,
  output [255:0] mp6_op_c,
  input mp6_op_credit,
  input mp6_res_valid,
  input [17:0] mp6_res_tag,
  input [255:0] mp6_res_data,
  output mp6_res_credit,
  output mp7_op_valid,
  output [22:0] mp7_op_tag,
  output [255:0] mp7_op_a,
  output [255:0] mp7_op_b,
  output [255:0] mp7_op_c,
  input mp7_op_credit,
  input mp7_res_valid,
  input [17:0] mp7_res_tag,
  input [255:0] mp7_res_data,
  output mp7_res_credit,
  input ld_valid0,
  output ld_ready0,
  input [20:0] ld_tag0,
  input [255:0] ld_data0,
  input ld_valid1,
  output ld_ready1,
  input [20:0] ld_tag1,
  input [255:0] ld_data1
);

  wire core_clock;
  wire cfg_clk;
  wire core_reset_n;
  wire cfg_reset_n;
  wire full_reset_n;
  wire west_reset_n;
  wire mid_reset_n;
  wire east_reset_n;
  wire [3:0] column_reset_n;
  wire [7:0] slice_rst_n;
  wire west_slices_running;
  wire east_slices_running;
  wire hold_slices;
  wire held;
  wire quiesce;
  wire all_idle;
  wire spine_empty;
  wire fetch_empty;
  wire load_idle;
  wire [7:0] op0_valid;
  wire [7:0] op1_valid;
  wire [383:0] op0_column_data;
  wire [383:0] op1_column_data;
  wire [7:0] slice_fetch_valid;
  wire [7:0] slice_fetch_ready;
  wire [295:0] slice_fetch_req;
  wire [7:0] slice_ld_valid;
  wire [143:0] slice_ld_tag;
  wire [2047:0] slice_ld_data;
  wire [7:0] slice_ld_credit;
  wire [7:0] slice_idle;
  wire [63:0] slice_done;
  wire [7:0] slice_error;
  wire [79:0] slice_bist_fail;
  wire [7:0] slice_arrive_valid;
  wire [23:0] slice_arrive_warp;
  wire [31:0] slice_arrive_id;
  wire [7:0] status_idle;
  wire [63:0] status_done;
  wire [7:0] status_error;
  wire [79:0] status_bist_fail;
  wire [7:0] status_arrive_valid;
  wire [23:0] status_arrive_warp;
  wire [31:0] status_arrive_id;
  wire [1023:0] members;
  wire release_valid;
  wire [3:0] release_id;
  wire hold_request;
  wire launch_toggle;
  wire [7:0] launch_slice_mask;
  wire [7:0] launch_warp_mask;
  wire [31:0] launch_pc;
  wire launch_busy;
  wire [7:0] launch_valid;
  wire [2:0] launch_warp;
  wire [31:0] launch_start_pc;
  wire bist_start_toggle;
  wire bist_busy;
  wire bist_done;
  wire bist_active;
  wire [7:0] bist_addr;
  wire bist_write;
  wire bist_read;
  wire bist_data;
  wire bist_clear;
  wire [7:0] slice_launch_valid;
  wire [11:0] column_launch_warp;
  wire [127:0] column_launch_pc;
  wire [3:0] column_quiesce;
  wire [3:0] column_release_valid;
  wire [15:0] column_release_id;
  wire [51:0] column_bist;
  wire [3:0] unused_scan_in;

  // clocks and resets
  clock_mux u_clock_mux (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(core_clock)
  );

  reset_synchronizer u_core_reset_sync (
    .clk(core_clock),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk(core_clock),
    .reset_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .reset_out_n(cfg_reset_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk(core_clock),
    .core_reset_n(core_reset_n),
    .cfg_reset_n(cfg_reset_n),
    .hold_slices(hold_slices),
    .full_reset_n(full_reset_n),
    .west_reset_n(west_reset_n),
    .mid_reset_n(mid_reset_n),
    .east_reset_n(east_reset_n),
    .column_reset_n(column_reset_n),
    .slice_rst_n(slice_rst_n),
    .west_slices_running(west_slices_running),
    .east_slices_running(east_slices_running)
  );

  cfg_clock_divider u_cfg_clock_divider (
    .core_clk(core_clock),
    .full_reset_n(full_reset_n),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .phase(axi_phase)
  );

  // instruction spine and fetch
  instruction_spine u_instruction_spine (
    .clk(core_clock),
    .west_reset_n(west_reset_n),
    .mid_reset_n(mid_reset_n),
    .column_reset_n(column_reset_n),
    .scan_en(scan_en),
    .slices_running(west_slices_running),
    .inst_valid0(inst_valid0),
    .inst_valid1(inst_valid1),
    .inst_ready0(inst_ready0),
    .inst_ready1(inst_ready1),
    .inst_op0(inst_op0),
    .inst_op1(inst_op1),
    .op0_valid(op0_valid),
    .op1_valid(op1_valid),
    .op0_column_data(op0_column_data),
    .op1_column_data(op1_column_data),
    .empty(spine_empty)
  );

  fetch_arbiter u_fetch_arbiter (
    .clk(core_clock),
    .west_reset_n(west_reset_n),
    .mid_reset_n(mid_reset_n),
    .scan_en(scan_en),
    .slice_fetch_valid(slice_fetch_valid),
    .slice_fetch_ready(slice_fetch_ready),
    .slice_fetch_req(slice_fetch_req),
    .fetch_valid0(fetch_valid0),
    .fetch_valid1(fetch_valid1),
    .fetch_ready0(fetch_ready0),
    .fetch_ready1(fetch_ready1),
    .fetch_req0(fetch_req0),
    .fetch_req1(fetch_req1),
    .empty(fetch_empty)
  );

  // load return
  load_return u_load_return (
    .clk(core_clock),
    .east_reset_n(east_reset_n),
    .mid_reset_n(mid_reset_n),
    .column_reset_n(column_reset_n),
    .scan_en(scan_en),
    .slices_running(east_slices_running),
    .ld_valid0(ld_valid0),
    .ld_valid1(ld_valid1),
    .ld_ready0(ld_ready0),
    .ld_ready1(ld_ready1),
    .ld_tag0(ld_tag0),
    .ld_tag1(ld_tag1),
    .ld_data0(ld_data0),
    .ld_data1(ld_data1),
    .slice_ld_valid(slice_ld_valid),
    .slice_ld_tag(slice_ld_tag),
    .slice_ld_data(slice_ld_data),
    .slice_ld_credit(slice_ld_credit),
    .idle(load_idle)
  );

  // slice status and thread-block barrier
  slice_status u_slice_status (
    .clk(core_clock),
    .mid_reset_n(mid_reset_n),
    .column_reset_n(column_reset_n),
    .slice_idle(slice_idle),
    .slice_done(slice_done),
    .slice_error(slice_error),
    .slice_bist_fail(slice_bist_fail),
    .slice_arrive_valid(slice_arrive_valid),
    .slice_arrive_warp(slice_arrive_warp),
    .slice_arrive_id(slice_arrive_id),
    .idle(status_idle),
    .done(status_done),
    .error(status_error),
    .bist_fail(status_bist_fail),
    .arrive_valid(status_arrive_valid),
    .arrive_warp(status_arrive_warp),
    .arrive_id(status_arrive_id)
  );

  thread_block_barrier u_thread_block_barrier (
    .clk(core_clock),
    .reset_n(west_reset_n),
    .slices_running(west_slices_running),
    .arrive_valid(status_arrive_valid),
    .arrive_warp(status_arrive_warp),
    .arrive_id(status_arrive_id),
    .done(status_done),
    .members(members),
    .release_valid(release_valid),
    .release_id(release_id)
  );

  // configuration
  config_registers u_config_registers (
    .cfg_clk(cfg_clk),
    .axi_reset_n(cfg_reset_n),
    .full_reset_n(full_reset_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .held(held),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(status_bist_fail),
    .done(status_done),
    .error(status_error),
    .launch_busy(launch_busy),
    .hold(hold_request),
    .launch_toggle(launch_toggle),
    .launch_slice_mask(launch_slice_mask),
    .launch_warp_mask(launch_warp_mask),
    .launch_pc(launch_pc),
    .bist_start_toggle(bist_start_toggle),
    .members(members)
  );

  launch_sequencer u_launch_sequencer (
    .clk(core_clock),
    .reset_n(west_reset_n),
    .full_reset_n(full_reset_n),
    .slices_running(west_slices_running),
    .hold_slices(hold_slices),
    .launch_toggle(launch_toggle),
    .launch_slice_mask(launch_slice_mask),
    .launch_warp_mask(launch_warp_mask),
    .launch_pc(launch_pc),
    .busy(launch_busy),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .launch_start_pc(launch_start_pc)
  );

  assign all_idle = (&status_idle) & spine_empty & fetch_empty & load_idle;

  hold_control u_hold_control (
    .clk(core_clock),
    .reset_n(west_reset_n),
    .hold_request(hold_request),
    .all_idle(all_idle),
    .slices_running(west_slices_running),
    .bist_busy(bist_busy),
    .quiesce(quiesce),
    .hold_slices(hold_slices),
    .held(held)
  );

  bist_controller u_bist_controller (
    .clk(core_clock),
    .reset_n(west_reset_n),
    .full_reset_n(full_reset_n),
    .held(held),
    .hold_request(hold_request),
    .start_toggle(bist_start_toggle),
    .busy(bist_busy),
    .done(bist_done),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear)
  );

  control_broadcast u_control_broadcast (
    .clk(core_clock),
    .mid_reset_n(mid_reset_n),
    .column_reset_n(column_reset_n),
    .quiesce(quiesce),
    .launch_valid(launch_valid),
    .launch_warp(launch_warp),
    .launch_pc(launch_start_pc),
    .release_valid(release_valid),
    .release_id(release_id),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .slice_launch_valid(slice_launch_valid),
    .column_launch_warp(column_launch_warp),
    .column_launch_pc(column_launch_pc),
    .column_quiesce(column_quiesce),
    .column_release_valid(column_release_valid),
    .column_release_id(column_release_id),
    .column_bist(column_bist)
  );

  // the top's own four chains are stitched in the layout flow
  assign scan_out[67:64] = 4'd0;
  assign unused_scan_in = scan_in[67:64];

  // slices, north row 0 to 3 and south row 4 to 7, slice s in column s mod 4
  broach_slice u_slice0 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .op0_valid(op0_valid[0]),
    .op0_data(op0_column_data[95:0]),
    .op1_valid(op1_valid[0]),
    .op1_data(op1_column_data[95:0]),
    .fetch_valid(slice_fetch_valid[0]),
    .fetch_ready(slice_fetch_ready[0]),
    .fetch_req(slice_fetch_req[36:0]),
    .ld_valid(slice_ld_valid[0]),
    .ld_tag(slice_ld_tag[17:0]),
    .ld_data(slice_ld_data[255:0]),
    .ld_credit(slice_ld_credit[0]),
    .tbar_arrive_valid(slice_arrive_valid[0]),
    .tbar_arrive_warp(slice_arrive_warp[2:0]),
    .tbar_arrive_id(slice_arrive_id[3:0]),
    .tbar_release_valid(column_release_valid[0]),
    .tbar_release_id(column_release_id[3:0]),
    .cfg_slice_id(3'd0),
    .cfg_launch_valid(slice_launch_valid[0]),
    .cfg_launch_warp(column_launch_warp[2:0]),
    .cfg_launch_pc(column_launch_pc[31:0]),
    .cfg_quiesce(column_quiesce[0]),
    .cfg_idle(slice_idle[0]),
    .cfg_done(slice_done[7:0]),
    .cfg_error(slice_error[0]),
    .bist_active(column_bist[12]),
    .bist_addr(column_bist[11:4]),
    .bist_write(column_bist[3]),
    .bist_read(column_bist[2]),
    .bist_data(column_bist[1]),
    .bist_clear(column_bist[0]),
    .bist_fail(slice_bist_fail[9:0]),
    .mp_op_valid(mp0_op_valid),
    .mp_op_tag(mp0_op_tag),
    .mp_op_a(mp0_op_a),
    .mp_op_b(mp0_op_b),
    .mp_op_c(mp0_op_c),
    .mp_op_credit(mp0_op_credit),
    .mp_res_valid(mp0_res_valid),
    .mp_res_tag(mp0_res_tag),
    .mp_res_data(mp0_res_data),
    .mp_res_credit(mp0_res_credit)
  );

  broach_slice u_slice1 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .op0_valid(op0_valid[1]),
    .op0_data(op0_column_data[191:96]),
    .op1_valid(op1_valid[1]),
    .op1_data(op1_column_data[191:96]),
    .fetch_valid(slice_fetch_valid[1]),
    .fetch_ready(slice_fetch_ready[1]),
    .fetch_req(slice_fetch_req[73:37]),
    .ld_valid(slice_ld_valid[1]),
    .ld_tag(slice_ld_tag[35:18]),
    .ld_data(slice_ld_data[511:256]),
    .ld_credit(slice_ld_credit[1]),
    .tbar_arrive_valid(slice_arrive_valid[1]),
    .tbar_arrive_warp(slice_arrive_warp[5:3]),
    .tbar_arrive_id(slice_arrive_id[7:4]),
    .tbar_release_valid(column_release_valid[1]),
    .tbar_release_id(column_release_id[7:4]),
    .cfg_slice_id(3'd1),
    .cfg_launch_valid(slice_launch_valid[1]),
    .cfg_launch_warp(column_launch_warp[5:3]),
    .cfg_launch_pc(column_launch_pc[63:32]),
    .cfg_quiesce(column_quiesce[1]),
    .cfg_idle(slice_idle[1]),
    .cfg_done(slice_done[15:8]),
    .cfg_error(slice_error[1]),
    .bist_active(column_bist[25]),
    .bist_addr(column_bist[24:17]),
    .bist_write(column_bist[16]),
    .bist_read(column_bist[15]),
    .bist_data(column_bist[14]),
    .bist_clear(column_bist[13]),
    .bist_fail(slice_bist_fail[19:10]),
    .mp_op_valid(mp1_op_valid),
    .mp_op_tag(mp1_op_tag),
    .mp_op_a(mp1_op_a),
    .mp_op_b(mp1_op_b),
    .mp_op_c(mp1_op_c),
    .mp_op_credit(mp1_op_credit),
    .mp_res_valid(mp1_res_valid),
    .mp_res_tag(mp1_res_tag),
    .mp_res_data(mp1_res_data),
    .mp_res_credit(mp1_res_credit)
  );

  broach_slice u_slice2 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .op0_valid(op0_valid[2]),
    .op0_data(op0_column_data[287:192]),
    .op1_valid(op1_valid[2]),
    .op1_data(op1_column_data[287:192]),
    .fetch_valid(slice_fetch_valid[2]),
    .fetch_ready(slice_fetch_ready[2]),
    .fetch_req(slice_fetch_req[110:74]),
    .ld_valid(slice_ld_valid[2]),
    .ld_tag(slice_ld_tag[53:36]),
    .ld_data(slice_ld_data[767:512]),
    .ld_credit(slice_ld_credit[2]),
    .tbar_arrive_valid(slice_arrive_valid[2]),
    .tbar_arrive_warp(slice_arrive_warp[8:6]),
    .tbar_arrive_id(slice_arrive_id[11:8]),
    .tbar_release_valid(column_release_valid[2]),
    .tbar_release_id(column_release_id[11:8]),
    .cfg_slice_id(3'd2),
    .cfg_launch_valid(slice_launch_valid[2]),
    .cfg_launch_warp(column_launch_warp[8:6]),
    .cfg_launch_pc(column_launch_pc[95:64]),
    .cfg_quiesce(column_quiesce[2]),
    .cfg_idle(slice_idle[2]),
    .cfg_done(slice_done[23:16]),
    .cfg_error(slice_error[2]),
    .bist_active(column_bist[38]),
    .bist_addr(column_bist[37:30]),
    .bist_write(column_bist[29]),
    .bist_read(column_bist[28]),
    .bist_data(column_bist[27]),
    .bist_clear(column_bist[26]),
    .bist_fail(slice_bist_fail[29:20]),
    .mp_op_valid(mp2_op_valid),
    .mp_op_tag(mp2_op_tag),
    .mp_op_a(mp2_op_a),
    .mp_op_b(mp2_op_b),
    .mp_op_c(mp2_op_c),
    .mp_op_credit(mp2_op_credit),
    .mp_res_valid(mp2_res_valid),
    .mp_res_tag(mp2_res_tag),
    .mp_res_data(mp2_res_data),
    .mp_res_credit(mp2_res_credit)
  );

  broach_slice u_slice3 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .op0_valid(op0_valid[3]),
    .op0_data(op0_column_data[383:288]),
    .op1_valid(op1_valid[3]),
    .op1_data(op1_column_data[383:288]),
    .fetch_valid(slice_fetch_valid[3]),
    .fetch_ready(slice_fetch_ready[3]),
    .fetch_req(slice_fetch_req[147:111]),
    .ld_valid(slice_ld_valid[3]),
    .ld_tag(slice_ld_tag[71:54]),
    .ld_data(slice_ld_data[1023:768]),
    .ld_credit(slice_ld_credit[3]),
    .tbar_arrive_valid(slice_arrive_valid[3]),
    .tbar_arrive_warp(slice_arrive_warp[11:9]),
    .tbar_arrive_id(slice_arrive_id[15:12]),
    .tbar_release_valid(column_release_valid[3]),
    .tbar_release_id(column_release_id[15:12]),
    .cfg_slice_id(3'd3),
    .cfg_launch_valid(slice_launch_valid[3]),
    .cfg_launch_warp(column_launch_warp[11:9]),
    .cfg_launch_pc(column_launch_pc[127:96]),
    .cfg_quiesce(column_quiesce[3]),
    .cfg_idle(slice_idle[3]),
    .cfg_done(slice_done[31:24]),
    .cfg_error(slice_error[3]),
    .bist_active(column_bist[51]),
    .bist_addr(column_bist[50:43]),
    .bist_write(column_bist[42]),
    .bist_read(column_bist[41]),
    .bist_data(column_bist[40]),
    .bist_clear(column_bist[39]),
    .bist_fail(slice_bist_fail[39:30]),
    .mp_op_valid(mp3_op_valid),
    .mp_op_tag(mp3_op_tag),
    .mp_op_a(mp3_op_a),
    .mp_op_b(mp3_op_b),
    .mp_op_c(mp3_op_c),
    .mp_op_credit(mp3_op_credit),
    .mp_res_valid(mp3_res_valid),
    .mp_res_tag(mp3_res_tag),
    .mp_res_data(mp3_res_data),
    .mp_res_credit(mp3_res_credit)
  );

  broach_slice u_slice4 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .op0_valid(op0_valid[4]),
    .op0_data(op0_column_data[95:0]),
    .op1_valid(op1_valid[4]),
    .op1_data(op1_column_data[95:0]),
    .fetch_valid(slice_fetch_valid[4]),
    .fetch_ready(slice_fetch_ready[4]),
    .fetch_req(slice_fetch_req[184:148]),
    .ld_valid(slice_ld_valid[4]),
    .ld_tag(slice_ld_tag[89:72]),
    .ld_data(slice_ld_data[1279:1024]),
    .ld_credit(slice_ld_credit[4]),
    .tbar_arrive_valid(slice_arrive_valid[4]),
    .tbar_arrive_warp(slice_arrive_warp[14:12]),
    .tbar_arrive_id(slice_arrive_id[19:16]),
    .tbar_release_valid(column_release_valid[0]),
    .tbar_release_id(column_release_id[3:0]),
    .cfg_slice_id(3'd4),
    .cfg_launch_valid(slice_launch_valid[4]),
    .cfg_launch_warp(column_launch_warp[2:0]),
    .cfg_launch_pc(column_launch_pc[31:0]),
    .cfg_quiesce(column_quiesce[0]),
    .cfg_idle(slice_idle[4]),
    .cfg_done(slice_done[39:32]),
    .cfg_error(slice_error[4]),
    .bist_active(column_bist[12]),
    .bist_addr(column_bist[11:4]),
    .bist_write(column_bist[3]),
    .bist_read(column_bist[2]),
    .bist_data(column_bist[1]),
    .bist_clear(column_bist[0]),
    .bist_fail(slice_bist_fail[49:40]),
    .mp_op_valid(mp4_op_valid),
    .mp_op_tag(mp4_op_tag),
    .mp_op_a(mp4_op_a),
    .mp_op_b(mp4_op_b),
    .mp_op_c(mp4_op_c),
    .mp_op_credit(mp4_op_credit),
    .mp_res_valid(mp4_res_valid),
    .mp_res_tag(mp4_res_tag),
    .mp_res_data(mp4_res_data),
    .mp_res_credit(mp4_res_credit)
  );

  broach_slice u_slice5 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .op0_valid(op0_valid[5]),
    .op0_data(op0_column_data[191:96]),
    .op1_valid(op1_valid[5]),
    .op1_data(op1_column_data[191:96]),
    .fetch_valid(slice_fetch_valid[5]),
    .fetch_ready(slice_fetch_ready[5]),
    .fetch_req(slice_fetch_req[221:185]),
    .ld_valid(slice_ld_valid[5]),
    .ld_tag(slice_ld_tag[107:90]),
    .ld_data(slice_ld_data[1535:1280]),
    .ld_credit(slice_ld_credit[5]),
    .tbar_arrive_valid(slice_arrive_valid[5]),
    .tbar_arrive_warp(slice_arrive_warp[17:15]),
    .tbar_arrive_id(slice_arrive_id[23:20]),
    .tbar_release_valid(column_release_valid[1]),
    .tbar_release_id(column_release_id[7:4]),
    .cfg_slice_id(3'd5),
    .cfg_launch_valid(slice_launch_valid[5]),
    .cfg_launch_warp(column_launch_warp[5:3]),
    .cfg_launch_pc(column_launch_pc[63:32]),
    .cfg_quiesce(column_quiesce[1]),
    .cfg_idle(slice_idle[5]),
    .cfg_done(slice_done[47:40]),
    .cfg_error(slice_error[5]),
    .bist_active(column_bist[25]),
    .bist_addr(column_bist[24:17]),
    .bist_write(column_bist[16]),
    .bist_read(column_bist[15]),
    .bist_data(column_bist[14]),
    .bist_clear(column_bist[13]),
    .bist_fail(slice_bist_fail[59:50]),
    .mp_op_valid(mp5_op_valid),
    .mp_op_tag(mp5_op_tag),
    .mp_op_a(mp5_op_a),
    .mp_op_b(mp5_op_b),
    .mp_op_c(mp5_op_c),
    .mp_op_credit(mp5_op_credit),
    .mp_res_valid(mp5_res_valid),
    .mp_res_tag(mp5_res_tag),
    .mp_res_data(mp5_res_data),
    .mp_res_credit(mp5_res_credit)
  );

  broach_slice u_slice6 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48]),
    .op0_valid(op0_valid[6]),
    .op0_data(op0_column_data[287:192]),
    .op1_valid(op1_valid[6]),
    .op1_data(op1_column_data[287:192]),
    .fetch_valid(slice_fetch_valid[6]),
    .fetch_ready(slice_fetch_ready[6]),
    .fetch_req(slice_fetch_req[258:222]),
    .ld_valid(slice_ld_valid[6]),
    .ld_tag(slice_ld_tag[125:108]),
    .ld_data(slice_ld_data[1791:1536]),
    .ld_credit(slice_ld_credit[6]),
    .tbar_arrive_valid(slice_arrive_valid[6]),
    .tbar_arrive_warp(slice_arrive_warp[20:18]),
    .tbar_arrive_id(slice_arrive_id[27:24]),
    .tbar_release_valid(column_release_valid[2]),
    .tbar_release_id(column_release_id[11:8]),
    .cfg_slice_id(3'd6),
    .cfg_launch_valid(slice_launch_valid[6]),
    .cfg_launch_warp(column_launch_warp[8:6]),
    .cfg_launch_pc(column_launch_pc[95:64]),
    .cfg_quiesce(column_quiesce[2]),
    .cfg_idle(slice_idle[6]),
    .cfg_done(slice_done[55:48]),
    .cfg_error(slice_error[6]),
    .bist_active(column_bist[38]),
    .bist_addr(column_bist[37:30]),
    .bist_write(column_bist[29]),
    .bist_read(column_bist[28]),
    .bist_data(column_bist[27]),
    .bist_clear(column_bist[26]),
    .bist_fail(slice_bist_fail[69:60]),
    .mp_op_valid(mp6_op_valid),
    .mp_op_tag(mp6_op_tag),
    .mp_op_a(mp6_op_a),
    .mp_op_b(mp6_op_b),
    .mp_op_c(mp6_op_c),
    .mp_op_credit(mp6_op_credit),
    .mp_res_valid(mp6_res_valid),
    .mp_res_tag(mp6_res_tag),
    .mp_res_data(mp6_res_data),
    .mp_res_credit(mp6_res_credit)
  );

  broach_slice u_slice7 (
    .core_clk(core_clock),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56]),
    .op0_valid(op0_valid[7]),
    .op0_data(op0_column_data[383:288]),
    .op1_valid(op1_valid[7]),
    .op1_data(op1_column_data[383:288]),
    .fetch_valid(slice_fetch_valid[7]),
    .fetch_ready(slice_fetch_ready[7]),
    .fetch_req(slice_fetch_req[295:259]),
    .ld_valid(slice_ld_valid[7]),
    .ld_tag(slice_ld_tag[143:126]),
    .ld_data(slice_ld_data[2047:1792]),
    .ld_credit(slice_ld_credit[7]),
    .tbar_arrive_valid(slice_arrive_valid[7]),
    .tbar_arrive_warp(slice_arrive_warp[23:21]),
    .tbar_arrive_id(slice_arrive_id[31:28]),
    .tbar_release_valid(column_release_valid[3]),
    .tbar_release_id(column_release_id[15:12]),
    .cfg_slice_id(3'd7),
    .cfg_launch_valid(slice_launch_valid[7]),
    .cfg_launch_warp(column_launch_warp[11:9]),
    .cfg_launch_pc(column_launch_pc[127:96]),
    .cfg_quiesce(column_quiesce[3]),
    .cfg_idle(slice_idle[7]),
    .cfg_done(slice_done[63:56]),
    .cfg_error(slice_error[7]),
    .bist_active(column_bist[51]),
    .bist_addr(column_bist[50:43]),
    .bist_write(column_bist[42]),
    .bist_read(column_bist[41]),
    .bist_data(column_bist[40]),
    .bist_clear(column_bist[39]),
    .bist_fail(slice_bist_fail[79:70]),
    .mp_op_valid(mp7_op_valid),
    .mp_op_tag(mp7_op_tag),
    .mp_op_a(mp7_op_a),
    .mp_op_b(mp7_op_b),
    .mp_op_c(mp7_op_c),
    .mp_op_credit(mp7_op_credit),
    .mp_res_valid(mp7_res_valid),
    .mp_res_tag(mp7_res_tag),
    .mp_res_data(mp7_res_data),
    .mp_res_credit(mp7_res_credit)
  );

endmodule
