module slice_convergence (
  input core_clk,
  input rst_n,
  input scan_en,
  input quiesce,

  input launch_valid,
  input [2:0] launch_warp,
  input [31:0] launch_pc,

  input select_first,
  input select_last,
  input select_control,
  input select_retire,
  input select_exit,
  input select_sync,
  input [3:0] select_barrier,
  input [7:0] select_hot,
  input [7:0] started,
  input iss_valid,
  input [2:0] iss_warp,
  input iss_control,

  input [7:0] head_ready,
  input [7:0] head,
  input [703:0] head_op,
  input [87:0] head_kind,
  input [15:0] entry_reserved,
  input [511:0] entry_pc,

  input pc_valid,
  input [2:0] pc_warp,
  input [1:0] pc_quarter,
  input [255:0] pc_next,

  input sequencer_busy,
  input [7:0] set_any,
  input effect_valid,
  input [2:0] effect_warp,
  input [31:0] effect_park,
  input [31:0] effect_unpark,
  input recheck_done,
  input [2:0] recheck_warp,
  input recheck_released,

  input release_valid,
  input [3:0] release_id,

  output [255:0] warp_active,
  output [255:0] warp_master,
  output [7:0] warp_gen,
  output [7:0] waiting,
  output [7:0] done,
  output [7:0] can_start,
  output [7:0] claim_ok,
  output [7:0] control_block,
  output [7:0] can_fetch,

  output sequencer_start,
  output [1:0] sequencer_kind,
  output [2:0] sequencer_warp,
  output [7:0] sequencer_hot,
  output [3:0] sequencer_barrier,
  output [31:0] sequencer_active,
  output [31:0] sequencer_exited,

  output capture_valid,
  output [2:0] capture_warp,
  output [31:0] capture_pc,
  output capture_low_ones,
  output capture_skip,

  output live_valid,
  output [2:0] live_warp,
  output live_entry,
  output live_value,

  output [7:0] arrive_hot,
  output [31:0] arrive_ids,

  output idle,

  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output bist_fail
);

  localparam SET = 2'd0;
  localparam WAIT = 2'd1;
  localparam RECHECK = 2'd2;

  // one-hot selects of a warp's word
  function [31:0] pick;
    input [255:0] bus;
    input [7:0] hot;
    integer k;
    begin
      pick = 32'd0;
      for (k = 0; k < 8; k = k + 1) begin
        pick = pick | (bus[32*k +: 32] & {32{hot[k]}});
      end
    end
  endfunction

  // unsigned compare and equality as a balanced tree; a subtractor here is mapped as a ripple chain
  function [1:0] compare32;
    input [31:0] a;
    input [31:0] b;
    reg [31:0] lt1;
    reg [31:0] eq1;
    reg [15:0] lt2;
    reg [15:0] eq2;
    reg [7:0] lt3;
    reg [7:0] eq3;
    reg [3:0] lt4;
    reg [3:0] eq4;
    reg [1:0] lt5;
    reg [1:0] eq5;
    integer i;
    begin
      lt1 = ~a & b;
      eq1 = ~(a ^ b);
      for (i = 0; i < 16; i = i + 1) begin
        lt2[i] = lt1[2*i+1] | (eq1[2*i+1] & lt1[2*i]);
        eq2[i] = eq1[2*i+1] & eq1[2*i];
      end
      for (i = 0; i < 8; i = i + 1) begin
        lt3[i] = lt2[2*i+1] | (eq2[2*i+1] & lt2[2*i]);
        eq3[i] = eq2[2*i+1] & eq2[2*i];
      end
      for (i = 0; i < 4; i = i + 1) begin
        lt4[i] = lt3[2*i+1] | (eq3[2*i+1] & lt3[2*i]);
        eq4[i] = eq3[2*i+1] & eq3[2*i];
      end
      for (i = 0; i < 2; i = i + 1) begin
        lt5[i] = lt4[2*i+1] | (eq4[2*i+1] & lt4[2*i]);
        eq5[i] = eq4[2*i+1] & eq4[2*i];
      end
      compare32 = {lt5[1] | (eq5[1] & lt5[0]), eq5[1] & eq5[0]};
    end
  endfunction

  // warp state
  wire [31:0] master [0:7];
  wire [31:0] active [0:7];
  wire [31:0] parked [0:7];
  wire [31:0] exited [0:7];
  wire [31:0] block_parked [0:7];
  wire [3:0] block_id [0:7];
  reg [7:0] waiting_state;
  reg [7:0] granted;
  reg [7:0] done_state;
  reg [7:0] active_any;
  reg [7:0] generation;
  reg [7:0] flush;
  wire [2:0] inflight [0:7];
  reg [7:0] inflight_any;
  reg [7:0] prefetch_entry;

  // effects of a control op issued without a claim, applied a cycle after its first quarter
  reg [7:0] unclaimed_first;
  reg [7:0] unclaimed_entry;
  reg unclaimed_exit;
  reg unclaimed_sync;
  reg [3:0] unclaimed_barrier;

  // running minimum of each warp
  wire [31:0] fold_min [0:7];
  wire [31:0] fold_mask [0:7];
  wire [1:0] fold_count [0:7];
  reg [7:0] fold_prefetch;
  reg [7:0] suppress;
  reg [7:0] held;
  reg [7:0] check_done;
  reg [7:0] check_released;
  reg [7:0] scan_pending;
  reg [7:0] capture_pending;

  // A release unparks threads at once, so one that lands while a choice's rows are being folded
  // would leave some rows with the threads excluded and others with them included. The choice is
  // then dropped for a scan with all four rows read.
  reg [7:0] choosing;
  reg [7:0] release_late;
  wire [7:0] released;
  wire [7:0] release_seen;

  // PC memory reads
  reg job_valid;
  reg [2:0] job_warp;
  reg [31:0] job_active;
  reg [3:0] job_partial;
  reg [3:0] job_skipped;
  reg job_first;
  reg [2:0] job_wait;
  reg [3:0] hold_reserved;
  reg [3:0] hold_full;
  wire [1023:0] hold_data;
  reg read_valid;
  reg read_to_hold;
  reg [2:0] read_warp;
  reg [1:0] read_quarter;
  reg spill_valid;
  reg [2:0] spill_warp;
  reg [1:0] spill_quarter;
  reg [255:0] spill_data;

  wire [3:0] quarter_any [0:7];
  wire [3:0] quarter_full [0:7];
  wire [7:0] need_job;
  wire [7:0] need_sequencer;
  wire [7:0] head_claim;
  wire [7:0] scan_claim;
  wire [255:0] exclude;
  wire [255:0] active_bus;
  wire [255:0] exited_bus;
  wire [7:0] arrive_ready;
  wire [7:0] all_stopped;
  wire [255:0] fold_min_bus;
  wire [255:0] fold_mask_bus;
  wire [7:0] fold_mask_any;
  wire control_any;
  wire job_free;

  genvar w;
  genvar n;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_state
      wire control;
      wire set_op;
      wire wait_op;
      wire exit_op;

      assign control = head_kind[11*w+5];
      assign set_op = head_kind[11*w+7];
      assign wait_op = head_kind[11*w+8];
      assign exit_op = head_kind[11*w+9];
      assign quarter_any[w] = {|active[w][31:24], |active[w][23:16], |active[w][15:8], |active[w][7:0]};
      assign quarter_full[w] = {&active[w][31:24], &active[w][23:16], &active[w][15:8], &active[w][7:0]};
      assign need_job[w] = control & ~&quarter_full[w];
      assign need_sequencer[w] = set_op | wait_op | (exit_op & set_any[w]);
      assign can_start[w] = ~done_state[w] & active_any[w];
      assign claim_ok[w] = granted[w] | ~(need_job[w] | need_sequencer[w]);
      assign can_fetch[w] = can_start[w] & ~waiting_state[w] & ~granted[w];
      assign head_claim[w] = head_ready[w] & can_start[w] & ~waiting_state[w] & ~started[w] & ~granted[w]
                           & (need_job[w] | need_sequencer[w]) & ~(control & flush[w])
                           & (~need_job[w] | job_free) & (~need_sequencer[w] | ~sequencer_busy);
      assign scan_claim[w] = scan_pending[w] & ~suppress[w] & ~inflight_any[w] & job_free;
      assign exclude[32*w +: 32] = parked[w] | exited[w];
      assign active_bus[32*w +: 32] = active[w];
      assign exited_bus[32*w +: 32] = exited[w];
      assign arrive_ready[w] = (|block_parked[w]) & (&(block_parked[w] | exited[w]));
      assign all_stopped[w] = &(parked[w] | exited[w]);
      assign released[w] = release_valid & (|block_parked[w]) & (block_id[w] == release_id);
      assign arrive_ids[4*w +: 4] = block_id[w];
      assign fold_min_bus[32*w +: 32] = fold_min[w];
      assign fold_mask_bus[32*w +: 32] = fold_mask[w];
      assign fold_mask_any[w] = |fold_mask[w];
      assign warp_active[32*w +: 32] = active[w];
      assign warp_master[32*w +: 32] = master[w];
    end
  endgenerate

  assign warp_gen = generation;
  assign waiting = waiting_state;
  assign done = done_state;

  // claims: a scan first, then an op at its head
  // An op is claimed only from the buffer, never from the ports in its arrival cycle, so a control
  // op that needs the PC port or the sequencer issues one cycle after it could otherwise.
  wire [7:0] scan_first;
  wire [7:0] head_first;
  wire [7:0] grant_hot;
  wire [7:0] claim_hot;
  wire [7:0] launch_hot;
  wire scan_any;
  wire [2:0] claim_warp;
  wire [4:0] claim_kind;
  wire [3:0] claim_barrier;
  wire claim_job;
  wire claim_sequencer;

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_launch
      localparam [2:0] WARP = w;
      assign launch_hot[w] = launch_valid & (launch_warp == WARP);
    end
  endgenerate

  assign scan_first = scan_claim & ~(scan_claim - 8'd1);
  assign head_first = head_claim & ~(head_claim - 8'd1);
  assign scan_any = |scan_claim;
  assign grant_hot = scan_any ? scan_first : head_first;
  assign claim_hot = grant_hot & ~launch_hot & {8{~quiesce}};

  assign claim_warp = {|grant_hot[7:4], |(grant_hot & 8'b11001100), |(grant_hot & 8'b10101010)};
  reg [4:0] head_claim_kind;
  reg [3:0] head_claim_barrier;
  integer h;

  always @(*) begin
    head_claim_kind = 5'd0;
    head_claim_barrier = 4'd0;
    for (h = 0; h < 8; h = h + 1) begin
      head_claim_kind = head_claim_kind | ({5{head_first[h]}} & {head_kind[11*h+7 +: 4], head_kind[11*h+5]});
      head_claim_barrier = head_claim_barrier | ({4{head_first[h]}} & head_op[88*h +: 4]);
    end
  end

  assign claim_kind = head_claim_kind;
  assign claim_barrier = head_claim_barrier;
  assign claim_job = claim_kind[0] & |(grant_hot & ~{&quarter_full[7], &quarter_full[6], &quarter_full[5],
                                                     &quarter_full[4], &quarter_full[3], &quarter_full[2],
                                                     &quarter_full[1], &quarter_full[0]});
  assign claim_sequencer = claim_kind[1] | claim_kind[2] | (claim_kind[3] & |(grant_hot & set_any));

  wire op_claim;
  wire [7:0] op_hot;
  assign op_hot = claim_hot & {8{~scan_any}};
  assign op_claim = |op_hot;

  assign sequencer_start = op_claim & claim_sequencer;
  assign sequencer_kind = claim_kind[1] ? SET : claim_kind[2] ? WAIT : RECHECK;
  assign sequencer_warp = claim_warp;
  assign sequencer_hot = grant_hot;
  assign sequencer_barrier = claim_barrier;

  wire [31:0] claim_active;
  wire [31:0] claim_exited;

  assign claim_active = pick(active_bus, grant_hot);
  assign claim_exited = pick(exited_bus, grant_hot);
  assign sequencer_active = claim_active;
  assign sequencer_exited = claim_kind[3] ? (claim_exited | claim_active) : claim_exited;

  // the op or scan that owns the PC port reads
  wire job_start;
  wire [7:0] scan_hot;
  wire [3:0] start_partial;
  wire [3:0] start_skipped;
  reg [3:0] claim_partial;
  reg [3:0] claim_skipped;
  integer c;

  always @(*) begin
    claim_partial = 4'd0;
    claim_skipped = 4'd0;
    for (c = 0; c < 8; c = c + 1) begin
      claim_partial = claim_partial | ({4{grant_hot[c]}} & quarter_any[c] & ~quarter_full[c]);
      claim_skipped = claim_skipped | ({4{grant_hot[c]}} & ~quarter_any[c]);
    end
  end

  assign scan_hot = claim_hot & {8{scan_any}};
  assign job_start = (|claim_hot) & (scan_any | claim_job);
  assign start_partial = scan_any ? 4'b0000 : claim_partial;
  assign start_skipped = scan_any ? 4'b1111 : claim_skipped;

  assign control_any = (iss_valid & iss_control) | (|inflight_any);
  assign job_free = ~job_valid & ~|hold_reserved & ~control_any & ~spill_valid;

  // Other warps' control ops wait while a job still has reads to make, so no lane row takes
  // the port from an old row that must be read before its own quarter leaves the lanes.
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_block
      localparam [2:0] WARP = w;
      assign control_block[w] = (job_valid & (job_warp != WARP)) | flush[w];
    end
  endgenerate

  // PC port: a row from the lanes is written at once, reads fill the gaps
  wire write_go;
  wire read_go;
  wire [3:0] read_partial_first;
  wire [3:0] read_skipped_first;
  wire [3:0] read_pick;
  wire [1:0] read_pick_quarter;
  wire read_pick_hold;
  wire [7:0] quarter_active;
  wire [255:0] old_row;
  wire [255:0] merged_row;
  wire [255:0] memory_rdata;
  wire memory_ce;
  wire memory_we;
  wire [5:0] memory_addr;
  wire old_bypass;

  assign write_go = pc_valid & ~flush[pc_warp];
  // Old rows for merging go first. A row for the minimum is not read in the job's first cycle, nor
  // in its second and third for a wait, so that the wait's barrier decision has reached the
  // exclusion masks before that row's second stage.
  assign read_partial_first = job_partial & ~(job_partial - 4'd1);
  assign read_skipped_first = job_skipped & ~(job_skipped - 4'd1);
  assign read_pick_hold = |job_partial;
  assign read_pick = read_pick_hold ? read_partial_first : ((job_first | |job_wait[2:1]) ? 4'd0 : read_skipped_first);
  assign read_pick_quarter = {read_pick[3] | read_pick[2], read_pick[3] | read_pick[1]};
  assign read_go = job_valid & (|read_pick) & ~write_go;

  wire [255:0] hold_row_selected;
  wire [3:0] pc_quarter_hot;
  wire [7:0] job_active_byte;
  wire [31:0] pc_row_hot;
  reg [7:0] row_active;
  integer r;

  // the lane row's active byte
  // Only the warp that owns the hold slots has partial rows in flight, and a slot stays reserved
  // until that row is written. Its byte comes from the active mask kept at the job's start, so the
  // lane warp selects nothing here, and every other row is fully active.
  assign pc_quarter_hot = 4'd1 << pc_quarter;
  assign job_active_byte = (job_active[7:0] & {8{pc_quarter_hot[0]}})
                         | (job_active[15:8] & {8{pc_quarter_hot[1]}})
                         | (job_active[23:16] & {8{pc_quarter_hot[2]}})
                         | (job_active[31:24] & {8{pc_quarter_hot[3]}});
  assign quarter_active = (|(hold_reserved & pc_quarter_hot) & (pc_warp == job_warp)) ? job_active_byte : 8'hFF;

  assign pc_row_hot = 32'd1 << {pc_warp, pc_quarter};

  always @(*) begin
    row_active = 8'd0;
    for (r = 0; r < 32; r = r + 1) begin
      row_active = row_active | (active_bus[8*r +: 8] & {8{pc_row_hot[r]}});
    end
  end

  assign hold_row_selected = (hold_data[255:0] & {256{pc_quarter_hot[0]}})
                           | (hold_data[511:256] & {256{pc_quarter_hot[1]}})
                           | (hold_data[767:512] & {256{pc_quarter_hot[2]}})
                           | (hold_data[1023:768] & {256{pc_quarter_hot[3]}});
  assign old_bypass = read_valid & read_to_hold & (read_quarter == pc_quarter);
  assign old_row = old_bypass ? memory_rdata : hold_row_selected;

  generate
    genvar t;
    for (t = 0; t < 8; t = t + 1) begin : g_merge
      assign merged_row[32*t +: 32] = quarter_active[t] ? pc_next[32*t +: 32] : old_row[32*t +: 32];
    end
  endgenerate

  assign memory_ce = write_go | read_go;
  assign memory_we = write_go;
  assign memory_addr = write_go ? {1'b0, pc_warp, pc_quarter} : {1'b0, job_warp, read_pick_quarter};

  sram_64x256 u_memory (
    .clk(core_clk),
    .ce(memory_ce),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(merged_row),
    .rdata(memory_rdata),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_warp <= 3'd0;
      job_active <= 32'd0;
      job_partial <= 4'd0;
      job_skipped <= 4'd0;
      job_first <= 1'b0;
      job_wait <= 3'b000;
      hold_reserved <= 4'd0;
      hold_full <= 4'd0;
      read_valid <= 1'b0;
      read_to_hold <= 1'b0;
      read_warp <= 3'd0;
      read_quarter <= 2'd0;
    end else begin
      read_valid <= read_go & ~(launch_valid & (launch_warp == job_warp));
      read_to_hold <= read_pick_hold;
      read_warp <= job_warp;
      read_quarter <= read_pick_quarter;
      job_first <= job_start;
      job_wait <= {job_wait[1:0], job_start & ~scan_any & claim_kind[2]};

      if (job_start) begin
        job_valid <= 1'b1;
        job_warp <= claim_warp;
        job_active <= claim_active;
        job_partial <= start_partial;
        job_skipped <= start_skipped;
        hold_reserved <= start_partial;
        hold_full <= 4'd0;
      end else if (launch_valid & (launch_warp == job_warp)) begin
        job_valid <= 1'b0;
        job_partial <= 4'd0;
        job_skipped <= 4'd0;
        hold_reserved <= 4'd0;
        hold_full <= 4'd0;
      end else begin
        if (read_go) begin
          if (read_pick_hold) begin
            job_partial <= job_partial & ~read_pick;
          end else begin
            job_skipped <= job_skipped & ~read_pick;
          end
          if ((job_partial | job_skipped) == read_pick) begin
            job_valid <= 1'b0;
          end
        end
        if (read_valid & read_to_hold) begin
          hold_full[read_quarter] <= 1'b1;
        end
        if (write_go & ~&quarter_active) begin
          hold_reserved[pc_quarter] <= 1'b0;
          hold_full[pc_quarter] <= 1'b0;
        end
      end
    end
  end

  // old rows for quarters with threads outside the group
  generate
    genvar q;
    for (q = 0; q < 4; q = q + 1) begin : g_hold
      localparam [1:0] QUARTER = q;
      wire hold_clk;
      wire hold_load;
      reg [255:0] hold_row;

      assign hold_load = read_valid & read_to_hold & (read_quarter == QUARTER);

      clock_gate u_hold_gate (
        .clk(core_clk),
        .enable(hold_load),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
      );

      always @(posedge hold_clk) begin
        hold_row <= memory_rdata;
      end

      assign hold_data[256*q +: 256] = hold_row;
    end
  endgenerate

  // rows for the minimum: lanes first, then a spilled read, then a read
  // A read returning in the same cycle as a lane row waits in the spill register.
  wire row_valid;
  wire [2:0] row_warp;
  wire [1:0] row_quarter;
  wire [255:0] row_data;
  wire [255:0] row_base;
  wire [7:0] lane_take;
  wire read_to_row;
  wire spill_load;
  wire spill_clk;

  assign read_to_row = read_valid & ~read_to_hold;
  assign spill_load = read_to_row & write_go;
  assign row_valid = write_go | spill_valid | read_to_row;
  assign row_warp = write_go ? pc_warp : spill_valid ? spill_warp : read_warp;
  assign row_quarter = write_go ? pc_quarter : spill_valid ? spill_quarter : read_quarter;

  // the lane's active threads are chosen last, so the warp select is off the other rows' path
  assign row_base = (old_row & {256{write_go}})
                  | (spill_data & {256{~write_go & spill_valid}})
                  | (memory_rdata & {256{~write_go & ~spill_valid}});
  assign lane_take = quarter_active & {8{write_go}};

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_row
      assign row_data[32*t +: 32] = lane_take[t] ? pc_next[32*t +: 32] : row_base[32*t +: 32];
    end
  endgenerate

  clock_gate u_spill_gate (
    .clk(core_clk),
    .enable(spill_load),
    .test_enable(scan_en),
    .gated_clk(spill_clk)
  );

  always @(posedge spill_clk) begin
    spill_data <= memory_rdata;
    spill_warp <= read_warp;
    spill_quarter <= read_quarter;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else if (spill_load) begin
      spill_valid <= ~(launch_valid & (launch_warp == read_warp));
    end else if (~write_go | (launch_valid & (launch_warp == spill_warp))) begin
      spill_valid <= 1'b0;
    end
  end

  wire [255:0] prefetch_pc;
  wire min_valid;
  wire [2:0] min_warp;
  wire [1:0] min_quarter;
  wire [31:0] min_value;
  wire [7:0] min_equal;
  wire min_prefetch;
  wire [2:0] stage_warp;
  wire min_busy;

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_prefetch
      assign prefetch_pc[32*w +: 32] = prefetch_entry[w] ? entry_pc[64*w+32 +: 32] : entry_pc[64*w +: 32];
    end
  endgenerate

  slice_pc_min u_min (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(row_valid),
    .in_warp(row_warp),
    .in_quarter(row_quarter),
    .in_row(row_data),
    .in_prefetch_pc(pick(prefetch_pc, 8'd1 << row_warp)),
    .exclude(exclude),
    .kill_valid(launch_valid),
    .kill_warp(launch_warp),
    .out_valid(min_valid),
    .out_warp(min_warp),
    .out_quarter(min_quarter),
    .out_min(min_value),
    .out_equal(min_equal),
    .out_prefetch(min_prefetch),
    .stage_warp(stage_warp),
    .busy(min_busy)
  );

  // fold into the running minimum
  wire [31:0] fold_in;
  wire fold_lower;
  wire fold_same;
  wire fold_has;
  wire [31:0] fold_placed;
  wire [31:0] fold_min_next;
  wire fold_low_ones;
  wire [31:0] fold_mask_next;
  wire fold_prefetch_next;
  wire fold_last;
  wire fold_held;
  wire fold_capture;
  wire fold_rescan;
  wire [7:0] min_hot;
  wire [31:0] fold_mask_in;
  wire [255:0] fold_min_rest_bus;
  wire [255:0] fold_mask_rest_bus;
  wire [7:0] fold_prefetch_rest;
  wire [7:0] fold_reset_hot;
  wire [7:0] stage_hot;
  wire ahead_same;
  wire fold_empty_min;
  wire [31:0] fold_min_rest;
  wire [31:0] fold_mask_rest;
  reg [31:0] fold_min_ahead;
  reg [31:0] fold_mask_ahead;
  reg fold_prefetch_ahead;

  // The running values that a row will fold into are taken a cycle ahead, while the row is in the
  // minimum's second stage, from the next state of its warp's registers. A row that follows one of
  // its own warp takes the fold's result directly, so the warp select stays off the compare.
  assign stage_hot = 8'd1 << stage_warp;
  assign ahead_same = min_valid & (min_warp == stage_warp);
  assign fold_empty_min = |(fold_reset_hot & min_hot) | (fold_last & ~fold_held);
  assign fold_min_rest = pick(fold_min_rest_bus, stage_hot);
  assign fold_mask_rest = pick(fold_mask_rest_bus, stage_hot);

  always @(posedge core_clk) begin
    if (ahead_same) begin
      fold_min_ahead <= fold_empty_min ? 32'hFFFFFFFF : fold_min_next;
      fold_mask_ahead <= fold_empty_min ? 32'd0 : fold_mask_next;
      fold_prefetch_ahead <= ~fold_empty_min & fold_prefetch_next;
    end else begin
      fold_min_ahead <= fold_min_rest;
      fold_mask_ahead <= fold_mask_rest;
      fold_prefetch_ahead <= |(fold_prefetch_rest & stage_hot);
    end
  end

  assign min_hot = 8'd1 << min_warp;
  assign fold_in = fold_min_ahead;
  assign fold_mask_in = fold_mask_ahead;
  assign {fold_lower, fold_same} = compare32(min_value, fold_in);
  assign fold_has = |min_equal;
  assign fold_placed = {24'd0, min_equal} << (8 * min_quarter);
  assign fold_min_next = (fold_has & fold_lower) ? min_value : fold_in;
  assign fold_low_ones = (fold_has & fold_lower) ? &min_value[15:0] : &fold_in[15:0];
  assign fold_mask_next = ~fold_has ? fold_mask_in
                        : fold_lower ? fold_placed
                        : fold_same ? (fold_mask_in | fold_placed)
                        : fold_mask_in;
  assign fold_prefetch_next = ~fold_has ? fold_prefetch_ahead
                            : fold_lower ? min_prefetch
                            : fold_same ? (fold_prefetch_ahead | min_prefetch)
                            : fold_prefetch_ahead;

  // the recheck may end in the same cycle as the exit's last row
  wire check_now;
  wire check_known;
  wire check_found;

  assign check_now = recheck_done & (recheck_warp == min_warp);
  assign check_known = check_done[min_warp] | check_now;
  assign check_found = check_done[min_warp] ? check_released[min_warp] : recheck_released;
  assign fold_last = min_valid & (fold_count[min_warp] == 2'd3);
  assign fold_held = fold_last & suppress[min_warp] & ~check_known;
  assign release_seen = release_late | released;
  assign fold_rescan = fold_last & ~fold_held & ((suppress[min_warp] & check_found) | |(release_seen & min_hot));
  assign fold_capture = fold_last & ~fold_held & ~fold_rescan;

  // capture: from the fold, or later from a held fold after a recheck
  wire [7:0] late_first;
  wire late_capture;
  wire late_rescan;
  wire [2:0] late_warp;
  wire [2:0] cap_warp;
  wire [31:0] cap_min;
  wire [31:0] late_min;
  wire [31:0] cap_mask;
  wire cap_any;
  wire cap_prefetch;
  wire cap_valid;
  wire cap_rescan;
  wire [7:0] cap_hot;

  assign late_first = capture_pending & ~(capture_pending - 8'd1);
  assign late_warp = {|late_first[7:4], |(late_first & 8'b11001100), |(late_first & 8'b10101010)};
  assign late_capture = (|capture_pending) & ~fold_capture;
  assign late_rescan = late_capture & |(release_seen & late_first);
  assign cap_valid = fold_capture | (late_capture & ~late_rescan);
  assign cap_warp = fold_capture ? min_warp : late_warp;
  assign cap_hot = fold_capture ? min_hot : late_first;
  assign late_min = pick(fold_min_bus, late_first);
  assign cap_min = fold_capture ? fold_min_next : late_min;
  assign cap_mask = fold_capture ? fold_mask_next : pick(fold_mask_bus, late_first);

  // A running mask is empty only while its minimum is all ones, so a fold with any eligible
  // thread leaves it nonempty. Deciding that without the compare keeps the fetch off its path.
  assign cap_any = fold_capture ? (fold_has | |(fold_mask_any & min_hot)) : |(fold_mask_any & late_first);
  assign cap_prefetch = fold_capture ? fold_prefetch_next : |(fold_prefetch & late_first);
  assign cap_rescan = cap_valid & ~cap_any & ~|(cap_hot & all_stopped);

  assign capture_valid = cap_valid & cap_any;
  assign capture_warp = cap_warp;
  assign capture_pc = cap_min;
  assign capture_low_ones = fold_capture ? fold_low_ones : &late_min[15:0];
  assign capture_skip = cap_prefetch & entry_reserved[{cap_warp, prefetch_entry[cap_warp]}];
  assign live_valid = cap_valid;
  assign live_warp = cap_warp;
  assign live_entry = prefetch_entry[cap_warp];
  assign live_value = cap_prefetch & cap_any;
  assign arrive_hot = cap_hot & arrive_ready & {8{cap_valid & ~cap_any}};

  // per-warp updates
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_update
      localparam [2:0] WARP = w;
      reg [31:0] master_value;
      reg [31:0] active_value;
      reg [31:0] parked_value;
      reg [31:0] exited_value;
      reg [31:0] block_parked_value;
      reg [3:0] block_id_value;
      reg [2:0] inflight_value;
      wire [2:0] inflight_next;
      reg [31:0] fold_min_value;
      reg [31:0] fold_mask_value;
      reg [1:0] fold_count_value;
      wire launch_here;
      wire claim_here;
      wire first_here;
      wire no_claim_first;
      wire retire_here;
      wire advance_here;
      wire effect_here;
      wire released_here;
      wire fold_here;
      wire capture_here;
      wire check_here;
      wire count_up;
      wire count_down;
      wire exit_now;
      wire sync_now;
      wire now_exit;
      wire now_sync;
      wire [3:0] now_barrier;
      wire [31:0] parked_next;
      wire [31:0] master_carry;
      wire [31:0] master_next;
      wire fold_reset;
      wire fold_empty;
      wire [31:0] fold_min_d;
      wire [31:0] fold_mask_d;
      wire fold_prefetch_d;

      assign launch_here = launch_valid & (launch_warp == WARP);
      assign claim_here = op_hot[w];
      assign first_here = select_hot[w] & select_first & select_control;
      assign no_claim_first = first_here & ~granted[w];
      assign retire_here = select_hot[w] & select_retire;
      assign advance_here = select_hot[w] & select_last & ~select_control;
      assign effect_here = effect_valid & (effect_warp == WARP);
      assign released_here = released[w];
      assign fold_here = min_valid & (min_warp == WARP);
      assign capture_here = cap_valid & (cap_warp == WARP);
      assign check_here = recheck_done & (recheck_warp == WARP);
      assign count_up = iss_valid & iss_control & (iss_warp == WARP);
      assign count_down = pc_valid & (pc_warp == WARP);

      // exit and thread-block effects at the claim, or a cycle after issue when nothing was claimed
      assign now_exit = claim_here ? claim_kind[3] : unclaimed_exit;
      assign now_sync = claim_here ? claim_kind[4] : unclaimed_sync;
      assign now_barrier = claim_here ? claim_barrier : unclaimed_barrier;
      assign exit_now = (claim_here | unclaimed_first[w]) & now_exit;
      assign sync_now = (claim_here | unclaimed_first[w]) & now_sync;

      assign parked_next = ((parked[w] | (effect_here ? effect_park : 32'd0)) & ~(effect_here ? effect_unpark : 32'd0)
                            & ~(released_here ? block_parked[w] : 32'd0))
                         | (sync_now ? active[w] : 32'd0);

      assign master[w] = master_value;

      // increment with a carry tree per bit
      assign master_carry[0] = 1'b1;
      for (n = 1; n < 32; n = n + 1) begin : g_carry
        assign master_carry[n] = &master_value[n-1:0];
      end
      assign master_next = master_value ^ master_carry;
      assign active[w] = active_value;
      assign parked[w] = parked_value;
      assign exited[w] = exited_value;
      assign block_parked[w] = block_parked_value;
      assign block_id[w] = block_id_value;
      assign inflight[w] = inflight_value;
      assign inflight_next = inflight[w] + {2'b00, count_up} - {2'b00, count_down};
      assign fold_min[w] = fold_min_value;
      assign fold_mask[w] = fold_mask_value;
      assign fold_count[w] = fold_count_value;

      // next running minimum, mask and prefetch hit, and the same without this cycle's fold
      assign fold_reset = launch_here | (capture_here & ~fold_here) | scan_hot[w]
                        | (check_here & held[w] & recheck_released);
      assign fold_empty = fold_reset | (fold_here & fold_last & ~fold_held);
      assign fold_min_d = fold_empty ? 32'hFFFFFFFF : fold_here ? fold_min_next : fold_min_value;
      assign fold_mask_d = fold_empty ? 32'd0 : fold_here ? fold_mask_next : fold_mask_value;
      assign fold_prefetch_d = fold_empty ? 1'b0 : fold_here ? fold_prefetch_next : fold_prefetch[w];
      assign fold_reset_hot[w] = fold_reset;
      assign fold_min_rest_bus[32*w +: 32] = fold_reset ? 32'hFFFFFFFF : fold_min_value;
      assign fold_mask_rest_bus[32*w +: 32] = fold_reset ? 32'd0 : fold_mask_value;
      assign fold_prefetch_rest[w] = ~fold_reset & fold_prefetch[w];

      always @(posedge core_clk) begin
        if (!rst_n) begin
          master_value <= 32'd0;
          active_value <= 32'd0;
          parked_value <= 32'd0;
          exited_value <= 32'd0;
          block_parked_value <= 32'd0;
          block_id_value <= 4'd0;
          waiting_state[w] <= 1'b0;
          granted[w] <= 1'b0;
          done_state[w] <= 1'b1;
          active_any[w] <= 1'b0;
          generation[w] <= 1'b0;
          prefetch_entry[w] <= 1'b0;
          suppress[w] <= 1'b0;
          check_done[w] <= 1'b0;
          check_released[w] <= 1'b0;
          scan_pending[w] <= 1'b0;
          capture_pending[w] <= 1'b0;
          choosing[w] <= 1'b0;
          release_late[w] <= 1'b0;
        end else if (launch_here) begin
          master_value <= launch_pc;
          active_value <= 32'hFFFFFFFF;
          active_any[w] <= 1'b1;
          parked_value <= 32'd0;
          exited_value <= 32'd0;
          block_parked_value <= 32'd0;
          waiting_state[w] <= 1'b0;
          granted[w] <= 1'b0;
          done_state[w] <= 1'b0;
          generation[w] <= ~generation[w];
          suppress[w] <= 1'b0;
          check_done[w] <= 1'b0;
          check_released[w] <= 1'b0;
          scan_pending[w] <= 1'b0;
          capture_pending[w] <= 1'b0;
          choosing[w] <= 1'b0;
          release_late[w] <= 1'b0;
        end else begin
          if (advance_here) begin
            master_value <= master_next;
          end else if (capture_here) begin
            master_value <= cap_min;
          end

          if (capture_here) begin
            active_value <= cap_mask;
            active_any[w] <= cap_any;
            done_state[w] <= &exited[w];
          end

          parked_value <= parked_next;

          if (exit_now) begin
            exited_value <= exited[w] | active[w];
          end

          // a release in the cycle of the warp's own sync keeps the syncing group parked
          if (released_here | sync_now) begin
            block_parked_value <= (released_here ? 32'd0 : block_parked[w]) | (sync_now ? active[w] : 32'd0);
          end
          if (sync_now) begin
            block_id_value <= now_barrier;
          end

          if (first_here) begin
            waiting_state[w] <= 1'b1;
          end else if (capture_here) begin
            waiting_state[w] <= 1'b0;
          end

          if (claim_here) begin
            granted[w] <= 1'b1;
          end else if (first_here | retire_here) begin
            granted[w] <= 1'b0;
          end

          if (claim_here) begin
            prefetch_entry[w] <= ~head[w];
          end else if (unclaimed_first[w]) begin
            prefetch_entry[w] <= unclaimed_entry[w];
          end else if (scan_hot[w]) begin
            prefetch_entry[w] <= head[w];
          end

          // an exit with barriers set waits for its recheck
          if (claim_here & claim_kind[3] & claim_sequencer) begin
            suppress[w] <= 1'b1;
          end else if (fold_here & fold_last) begin
            suppress[w] <= 1'b0;
          end

          if (check_here & suppress[w] & ~(fold_here & fold_last)) begin
            check_done[w] <= 1'b1;
            check_released[w] <= recheck_released;
          end else if (fold_here & fold_last) begin
            check_done[w] <= 1'b0;
          end

          // a choice opens at its claim, or at the first quarter of a control op issued without one
          if ((claim_here & claim_kind[0]) | first_here | scan_hot[w]) begin
            choosing[w] <= 1'b1;
          end else if (capture_here) begin
            choosing[w] <= 1'b0;
          end

          if (scan_hot[w]) begin
            release_late[w] <= 1'b0;
          end else if (released_here & choosing[w]) begin
            release_late[w] <= 1'b1;
          end

          if ((check_here & held[w] & recheck_released) | (fold_here & fold_rescan) | (late_rescan & late_first[w])
              | (released_here & ~choosing[w] & ~|active[w]) | (capture_here & cap_rescan)) begin
            scan_pending[w] <= 1'b1;
          end else if (scan_hot[w]) begin
            scan_pending[w] <= 1'b0;
          end

          if (check_here & held[w] & ~recheck_released) begin
            capture_pending[w] <= 1'b1;
          end else if (late_capture & (late_warp == WARP)) begin
            capture_pending[w] <= 1'b0;
          end
        end
      end

      // fold registers and control quarters in flight
      always @(posedge core_clk) begin
        if (!rst_n) begin
          fold_min_value <= 32'hFFFFFFFF;
          fold_mask_value <= 32'd0;
          fold_count_value <= 2'd0;
          fold_prefetch[w] <= 1'b0;
          held[w] <= 1'b0;
          inflight_value <= 3'd0;
          inflight_any[w] <= 1'b0;
          flush[w] <= 1'b0;
          unclaimed_first[w] <= 1'b0;
          unclaimed_entry[w] <= 1'b0;
        end else begin
          unclaimed_first[w] <= no_claim_first & ~launch_here;
          unclaimed_entry[w] <= ~head[w];

          inflight_value <= inflight_next;
          inflight_any[w] <= (inflight_next != 3'd0);

          if (launch_here) begin
            flush[w] <= (inflight[w] != 3'd0) | count_up | (select_hot[w] & select_control);
          end else if (~count_up & ((inflight[w] == 3'd0) | ((inflight[w] == 3'd1) & count_down))) begin
            flush[w] <= 1'b0;
          end

          if (fold_reset) begin
            fold_count_value <= 2'd0;
            held[w] <= 1'b0;
          end else if (fold_here) begin
            fold_count_value <= fold_count[w] + 2'd1;
            if (fold_held) begin
              held[w] <= 1'b1;
            end
          end

          fold_min_value <= fold_min_d;
          fold_mask_value <= fold_mask_d;
          fold_prefetch[w] <= fold_prefetch_d;
        end
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      unclaimed_exit <= 1'b0;
      unclaimed_sync <= 1'b0;
      unclaimed_barrier <= 4'd0;
    end else begin
      unclaimed_exit <= select_exit;
      unclaimed_sync <= select_sync;
      unclaimed_barrier <= select_barrier;
    end
  end

  assign idle = ~job_valid & ~|hold_reserved & ~control_any & ~spill_valid & ~read_valid & ~min_busy & ~|unclaimed_first
              & ~|capture_pending & ~|scan_pending & ~|held;

  wire [31:0] fold_min_check;
  wire [31:0] fold_mask_check;

  assign fold_min_check = pick(fold_min_bus, min_hot);
  assign fold_mask_check = pick(fold_mask_bus, min_hot);

  integer k;
  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (!(write_go && quarter_active != row_active));
      assert (!(min_valid && fold_min_ahead != fold_min_check));
      assert (!(min_valid && fold_mask_ahead != fold_mask_check));
      assert (!(cap_valid && capture_low_ones != &cap_min[15:0]));
      assert (!(min_valid && fold_prefetch_ahead != |(fold_prefetch & min_hot)));
      assert (!(write_go && !(&quarter_active) && !hold_full[pc_quarter] && !old_bypass));
      assert (!(write_go && !(&quarter_active) && !hold_reserved[pc_quarter]));
      assert (!(spill_valid && read_to_row && !write_go));
      assert (!(spill_valid && spill_load));
      assert (!(cap_valid && (cap_any != (cap_mask != 32'd0))));
      assert (!(job_start && (job_valid || |hold_reserved)));
      for (k = 0; k < 8; k = k + 1) begin
        assert (!(inflight[k] == 3'd0 && pc_valid && pc_warp == k[2:0]));
        assert (inflight[k] <= 3'd4);
        assert (active_any[k] == |active[k]);
      end
    end
  end

endmodule
