module slice_datapath #(
  parameter NUM_COLLECTORS = 4
) (
  input core_clk,
  input rst_n,
  input scan_en,
  input [2:0] cfg_slice_id,

  input iss_valid,
  input [2:0] iss_warp,
  input [1:0] iss_quarter,
  input [7:0] iss_mask,
  input [5:0] iss_opcode,
  input [4:0] iss_dst,
  input [4:0] iss_src_a,
  input [4:0] iss_src_b,
  input [4:0] iss_src_c,
  input [2:0] iss_read,
  input iss_write,
  input iss_to_mp,
  input [29:0] iss_imm,
  input [31:0] iss_pc,
  output iss_ready,
  output mp_credit_ready,

  output [NUM_COLLECTORS-1:0] col_valid,
  output [3*NUM_COLLECTORS-1:0] col_warp,
  output [15*NUM_COLLECTORS-1:0] col_src,
  output [3*NUM_COLLECTORS-1:0] col_unread,

  output [3:0] wr_done,
  output [11:0] wr_done_warp,
  output [19:0] wr_done_dst,

  output pc_valid,
  output [2:0] pc_warp,
  output [1:0] pc_quarter,
  output [255:0] pc_next,

  output datapath_idle,

  output mp_op_valid,
  output [22:0] mp_op_tag,
  output [255:0] mp_op_a,
  output [255:0] mp_op_b,
  output [255:0] mp_op_c,
  input mp_op_credit,
  input mp_res_valid,
  input [17:0] mp_res_tag,
  input [255:0] mp_res_data,
  output mp_res_credit,

  input ld_valid,
  input [17:0] ld_tag,
  input [255:0] ld_data,
  output ld_credit,

  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output [7:0] bist_fail
);

  localparam N = NUM_COLLECTORS;

  // collector buses
  wire [N-1:0] allocate;
  wire [N-1:0] col_ready_next;
  wire [4*N-1:0] col_request;
  wire [32*N-1:0] col_request_row;
  wire [4*N-1:0] col_grant;
  wire [12*N-1:0] col_slot_bank;
  wire [768*N-1:0] col_operand;
  wire [768*N-1:0] col_operand_in;
  wire [2*N-1:0] col_quarter;
  wire [8*N-1:0] col_mask;
  wire [6*N-1:0] col_opcode;
  wire [5*N-1:0] col_dst;
  wire [3*N-1:0] col_read;
  wire [N-1:0] col_write;
  wire [N-1:0] col_to_mp;
  wire [30*N-1:0] col_imm;
  wire [32*N-1:0] col_link;
  wire [N-1:0] col_lane_write;
  wire [4*N-1:0] col_dst_bank;
  wire [N*N-1:0] older;
  wire [N-1:0] dispatch_select;
  wire [3:0] reserve;

  // new op
  wire [11:0] new_bank;
  wire [2:0] new_duplicate;
  wire [2:0] new_served;

  // banks
  wire [3:0] bank_read;
  wire [3:0] bank_rmw_read;
  wire [3:0] bank_write;
  wire [3:0] bank_merge;
  wire [31:0] bank_address;
  wire [1023:0] bank_data;

  // write queues
  wire [3:0] queue_push;
  wire [3:0] queue_lane_push;
  wire [3:0] queue_pop;
  wire [1023:0] queue_push_data;
  wire [31:0] queue_push_mask;
  wire [31:0] queue_push_row;
  wire [7:0] queue_push_dst_low;
  wire [3:0] queue_valid;
  wire [1023:0] queue_data;
  wire [31:0] queue_mask;
  wire [31:0] queue_row;
  wire [7:0] queue_dst_low;
  wire [3:0] queue_forced;
  wire [11:0] queue_level;
  wire [3:0] queue_empty;
  wire [3:0] queue_room;

  // dispatch
  wire lane_dispatch;
  wire mp_dispatch;
  wire [5:0] dispatch_opcode;
  wire [2:0] dispatch_warp;
  wire [1:0] dispatch_quarter;
  wire [4:0] dispatch_dst;
  wire [7:0] dispatch_mask;
  wire [2:0] dispatch_read;
  wire dispatch_write;
  wire [29:0] dispatch_imm;
  wire [31:0] dispatch_link;
  wire [767:0] dispatch_operand;
  wire dispatch_subtract;
  wire dispatch_add_immediate;

  // lanes
  wire lane_write;
  wire [2:0] lane_warp;
  wire [1:0] lane_quarter;
  wire [4:0] lane_dst;
  wire [7:0] lane_mask;
  wire [1:0] lane_bank;
  wire [255:0] lane_data;
  wire lanes_idle;

  // math results and loads
  wire result_pop;
  wire [17:0] result_tag;
  wire [255:0] result_data;
  wire [3:0] result_target;
  wire mathpipe_idle;
  wire load_pop;
  wire [17:0] load_tag;
  wire [255:0] load_data;
  wire [3:0] load_target;
  wire load_idle;

  // collectors hold pc + 1, the only form of the pc that the lanes use
  wire [31:0] iss_link;
  assign iss_link = iss_pc + 32'd1;

  // operand collectors
  genvar c;
  generate
    for (c = 0; c < N; c = c + 1) begin : g_collector
      slice_collector u_collector (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .allocate(allocate[c]),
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
        .iss_link(iss_link),
        .new_bank(new_bank),
        .new_duplicate(new_duplicate),
        .new_served(new_served),
        .grant(col_grant[4*c +: 4]),
        .dispatch(dispatch_select[c]),
        .operand_in(col_operand_in[768*c +: 768]),
        .valid(col_valid[c]),
        .ready_next(col_ready_next[c]),
        .request(col_request[4*c +: 4]),
        .request_row(col_request_row[32*c +: 32]),
        .unread(col_unread[3*c +: 3]),
        .slot_bank(col_slot_bank[12*c +: 12]),
        .operand(col_operand[768*c +: 768]),
        .warp(col_warp[3*c +: 3]),
        .quarter(col_quarter[2*c +: 2]),
        .mask(col_mask[8*c +: 8]),
        .opcode(col_opcode[6*c +: 6]),
        .dst(col_dst[5*c +: 5]),
        .src(col_src[15*c +: 15]),
        .read(col_read[3*c +: 3]),
        .write(col_write[c]),
        .to_mp(col_to_mp[c]),
        .imm(col_imm[30*c +: 30]),
        .link(col_link[32*c +: 32]),
        .lane_write(col_lane_write[c]),
        .dst_bank(col_dst_bank[4*c +: 4])
      );
    end
  endgenerate

  slice_collector_control #(
    .NUM_COLLECTORS(N)
  ) u_collector_control (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .iss_valid(iss_valid),
    .col_valid(col_valid),
    .col_ready_next(col_ready_next),
    .col_to_mp(col_to_mp),
    .col_lane_write(col_lane_write),
    .col_dst_bank(col_dst_bank),
    .queue_room(queue_room),
    .allocate(allocate),
    .older(older),
    .dispatch_select(dispatch_select),
    .reserve(reserve),
    .iss_ready(iss_ready)
  );

  // bank arbitration
  slice_bank_arbiter #(
    .NUM_COLLECTORS(N)
  ) u_bank_arbiter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .iss_valid(iss_valid),
    .iss_warp(iss_warp),
    .iss_quarter(iss_quarter),
    .iss_src_a(iss_src_a),
    .iss_src_b(iss_src_b),
    .iss_src_c(iss_src_c),
    .iss_read(iss_read),
    .col_request(col_request),
    .col_request_row(col_request_row),
    .older(older),
    .queue_valid(queue_valid),
    .queue_forced(queue_forced),
    .queue_mask(queue_mask),
    .queue_row(queue_row),
    .queue_dst_low(queue_dst_low),
    .col_grant(col_grant),
    .new_bank(new_bank),
    .new_duplicate(new_duplicate),
    .new_served(new_served),
    .bank_read(bank_read),
    .bank_rmw_read(bank_rmw_read),
    .bank_write(bank_write),
    .bank_merge(bank_merge),
    .bank_address(bank_address),
    .queue_pop(queue_pop),
    .wr_done(wr_done),
    .wr_done_warp(wr_done_warp),
    .wr_done_dst(wr_done_dst)
  );

  // register file and write queues
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      slice_regfile_bank u_bank (
        .core_clk(core_clk),
        .read(bank_read[k]),
        .rmw_read(bank_rmw_read[k]),
        .write(bank_write[k]),
        .merge(bank_merge[k]),
        .address(bank_address[8*k +: 8]),
        .write_data(queue_data[256*k +: 256]),
        .write_mask(queue_mask[8*k +: 8]),
        .read_data(bank_data[256*k +: 256]),
        .bist_active(bist_active),
        .bist_addr(bist_addr),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[2*k +: 2])
      );

      slice_write_queue u_write_queue (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(queue_push[k]),
        .lane_push(queue_lane_push[k]),
        .reserve(reserve[k]),
        .pop(queue_pop[k]),
        .push_data(queue_push_data[256*k +: 256]),
        .push_mask(queue_push_mask[8*k +: 8]),
        .push_row(queue_push_row[8*k +: 8]),
        .push_dst_low(queue_push_dst_low[2*k +: 2]),
        .head_valid(queue_valid[k]),
        .head_data(queue_data[256*k +: 256]),
        .head_mask(queue_mask[8*k +: 8]),
        .head_row(queue_row[8*k +: 8]),
        .head_dst_low(queue_dst_low[2*k +: 2]),
        .forced(queue_forced[k]),
        .level(queue_level[3*k +: 3]),
        .empty(queue_empty[k])
      );
    end
  endgenerate

  slice_crossbar #(
    .NUM_COLLECTORS(N)
  ) u_crossbar (
    .bank_data(bank_data),
    .slot_bank(col_slot_bank),
    .slot_data(col_operand_in)
  );

  // dispatch
  slice_dispatch #(
    .NUM_COLLECTORS(N)
  ) u_dispatch (
    .dispatch_select(dispatch_select),
    .col_opcode(col_opcode),
    .col_warp(col_warp),
    .col_quarter(col_quarter),
    .col_dst(col_dst),
    .col_mask(col_mask),
    .col_read(col_read),
    .col_write(col_write),
    .col_to_mp(col_to_mp),
    .col_imm(col_imm),
    .col_link(col_link),
    .col_operand(col_operand),
    .lane_dispatch(lane_dispatch),
    .mp_dispatch(mp_dispatch),
    .opcode(dispatch_opcode),
    .warp(dispatch_warp),
    .quarter(dispatch_quarter),
    .dst(dispatch_dst),
    .mask(dispatch_mask),
    .read(dispatch_read),
    .write(dispatch_write),
    .imm(dispatch_imm),
    .link(dispatch_link),
    .operand(dispatch_operand),
    .subtract(dispatch_subtract),
    .add_immediate(dispatch_add_immediate)
  );

  slice_lanes u_lanes (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_slice_id(cfg_slice_id),
    .dispatch(lane_dispatch),
    .dispatch_opcode(dispatch_opcode),
    .dispatch_warp(dispatch_warp),
    .dispatch_quarter(dispatch_quarter),
    .dispatch_dst(dispatch_dst),
    .dispatch_mask(dispatch_mask),
    .dispatch_write(dispatch_write),
    .dispatch_imm(dispatch_imm),
    .dispatch_link(dispatch_link),
    .dispatch_operand(dispatch_operand),
    .dispatch_subtract(dispatch_subtract),
    .dispatch_add_immediate(dispatch_add_immediate),
    .out_write(lane_write),
    .out_warp(lane_warp),
    .out_quarter(lane_quarter),
    .out_dst(lane_dst),
    .out_mask(lane_mask),
    .out_bank(lane_bank),
    .out_data(lane_data),
    .pc_valid(pc_valid),
    .pc_warp(pc_warp),
    .pc_quarter(pc_quarter),
    .pc_next(pc_next),
    .idle(lanes_idle)
  );

  slice_mathpipe_if u_mathpipe_if (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_to_mp(iss_to_mp),
    .mp_credit_ready(mp_credit_ready),
    .dispatch(mp_dispatch),
    .dispatch_opcode(dispatch_opcode),
    .dispatch_warp(dispatch_warp),
    .dispatch_quarter(dispatch_quarter),
    .dispatch_dst(dispatch_dst),
    .dispatch_mask(dispatch_mask),
    .dispatch_read(dispatch_read),
    .dispatch_operand(dispatch_operand),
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
    .result_pop(result_pop),
    .result_tag(result_tag),
    .result_data(result_data),
    .result_target(result_target),
    .idle(mathpipe_idle)
  );

  slice_load_if u_load_if (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .load_pop(load_pop),
    .load_tag(load_tag),
    .load_data(load_data),
    .load_target(load_target),
    .idle(load_idle)
  );

  // write-back into the queues
  slice_writeback u_writeback (
    .lane_valid(lane_write),
    .lane_bank(lane_bank),
    .lane_warp(lane_warp),
    .lane_quarter(lane_quarter),
    .lane_dst(lane_dst),
    .lane_mask(lane_mask),
    .lane_data(lane_data),
    .result_target(result_target),
    .result_tag(result_tag),
    .result_data(result_data),
    .load_target(load_target),
    .load_tag(load_tag),
    .load_data(load_data),
    .queue_level(queue_level),
    .reserve(reserve),
    .push(queue_push),
    .lane_push(queue_lane_push),
    .push_data(queue_push_data),
    .push_mask(queue_push_mask),
    .push_row(queue_push_row),
    .push_dst_low(queue_push_dst_low),
    .result_pop(result_pop),
    .load_pop(load_pop),
    .queue_room(queue_room)
  );

  assign datapath_idle = ~|col_valid & (&queue_empty) & lanes_idle & mathpipe_idle & load_idle;

  // no write may reach a row that a collector has still to read
  integer check_bank;
  integer check_collector;
  integer check_slot;
  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      for (check_bank = 0; check_bank < 4; check_bank = check_bank + 1) begin
        for (check_collector = 0; check_collector < N; check_collector = check_collector + 1) begin
          for (check_slot = 0; check_slot < 3; check_slot = check_slot + 1) begin
            assert (!(bank_write[check_bank]
                      && col_unread[3*check_collector + check_slot]
                      && col_slot_bank[12*check_collector + 4*check_slot + check_bank]
                      && {col_warp[3*check_collector +: 3], col_quarter[2*check_collector +: 2],
                          col_src[15*check_collector + 5*check_slot + 2 +: 3]} == queue_row[8*check_bank +: 8]));
          end
        end
      end
    end
  end

endmodule
