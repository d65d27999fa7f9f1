module broach_sm_tb;

  localparam int DECODE_LATENCY = 2;
  localparam string FAULT_PATH = "broach_sm_tb.dut.u_slice3.u_control.u_convergence.u_memory.u_macro";
  localparam string BARRIER_FAULT_PATH = "broach_sm_tb.dut.u_slice2.u_control.u_barriers.u_memory.u_macro";
  localparam string BANK_FAULT_PATH = "broach_sm_tb.dut.u_slice5.u_datapath.g_bank[2].u_bank.g_half[1].u_sram.u_macro";
  localparam string COLUMN_FAULT_PATH = "broach_sm_tb.dut.u_slice4.u_datapath.g_bank[1].u_bank.g_half[0].u_sram.u_macro";
  localparam int QUIESCE_CYCLES = 32;
  localparam int BIST_STOP_CYCLES = 256 + 512 + 2 * 80;
  localparam logic [31:0] EXIT_RECHECK_LAUNCH_PC = 32'd30;

  // clocks, resets and test pins
  logic core_clk;
  logic scan_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [67:0] scan_in = 68'h0;
  logic [67:0] scan_out;

  // west
  logic        inst_valid [2];
  logic        inst_ready [2];
  logic [95:0] inst_op [2];
  logic        fetch_valid [2];
  logic        fetch_ready [2];
  logic [39:0] fetch_req [2];
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_phase;

  // north and south
  logic         mp_op_valid [8];
  logic [22:0]  mp_op_tag [8];
  logic [255:0] mp_op_a [8];
  logic [255:0] mp_op_b [8];
  logic [255:0] mp_op_c [8];
  logic         mp_op_credit [8];
  logic         mp_res_valid [8];
  logic [17:0]  mp_res_tag [8];
  logic [255:0] mp_res_data [8];
  logic         mp_res_credit [8];

  // east
  logic         ld_valid [2];
  logic         ld_ready [2];
  logic [20:0]  ld_tag [2];
  logic [255:0] ld_data [2];

  // math pipes to the load/store unit
  logic         mem_valid [8];
  logic         mem_store [8];
  logic [17:0]  mem_tag [8];
  logic [255:0] mem_addr [8];
  logic [255:0] mem_data [8];
  logic         mem_release [8];

  broach_sm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .inst_valid0(inst_valid[0]),
    .inst_ready0(inst_ready[0]),
    .inst_op0(inst_op[0]),
    .inst_valid1(inst_valid[1]),
    .inst_ready1(inst_ready[1]),
    .inst_op1(inst_op[1]),
    .fetch_valid0(fetch_valid[0]),
    .fetch_ready0(fetch_ready[0]),
    .fetch_req0(fetch_req[0]),
    .fetch_valid1(fetch_valid[1]),
    .fetch_ready1(fetch_ready[1]),
    .fetch_req1(fetch_req[1]),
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
    .axi_phase(axi_phase),
    .mp0_op_valid(mp_op_valid[0]),
    .mp0_op_tag(mp_op_tag[0]),
    .mp0_op_a(mp_op_a[0]),
    .mp0_op_b(mp_op_b[0]),
    .mp0_op_c(mp_op_c[0]),
    .mp0_op_credit(mp_op_credit[0]),
    .mp0_res_valid(mp_res_valid[0]),
    .mp0_res_tag(mp_res_tag[0]),
    .mp0_res_data(mp_res_data[0]),
    .mp0_res_credit(mp_res_credit[0]),
    .mp1_op_valid(mp_op_valid[1]),
    .mp1_op_tag(mp_op_tag[1]),
    .mp1_op_a(mp_op_a[1]),
    .mp1_op_b(mp_op_b[1]),
    .mp1_op_c(mp_op_c[1]),
    .mp1_op_credit(mp_op_credit[1]),
    .mp1_res_valid(mp_res_valid[1]),
    .mp1_res_tag(mp_res_tag[1]),
    .mp1_res_data(mp_res_data[1]),
    .mp1_res_credit(mp_res_credit[1]),
    .mp2_op_valid(mp_op_valid[2]),
    .mp2_op_tag(mp_op_tag[2]),
    .mp2_op_a(mp_op_a[2]),
    .mp2_op_b(mp_op_b[2]),
    .mp2_op_c(mp_op_c[2]),
    .mp2_op_credit(mp_op_credit[2]),
    .mp2_res_valid(mp_res_valid[2]),
    .mp2_res_tag(mp_res_tag[2]),
    .mp2_res_data(mp_res_data[2]),
    .mp2_res_credit(mp_res_credit[2]),
    .mp3_op_valid(mp_op_valid[3]),
    .mp3_op_tag(mp_op_tag[3]),
    .mp3_op_a(mp_op_a[3]),
    .mp3_op_b(mp_op_b[3]),
    .mp3_op_c(mp_op_c[3]),
    .mp3_op_credit(mp_op_credit[3]),
    .mp3_res_valid(mp_res_valid[3]),
    .mp3_res_tag(mp_res_tag[3]),
    .mp3_res_data(mp_res_data[3]),
    .mp3_res_credit(mp_res_credit[3]),
    .mp4_op_valid(mp_op_valid[4]),
    .mp4_op_tag(mp_op_tag[4]),
    .mp4_op_a(mp_op_a[4]),
    .mp4_op_b(mp_op_b[4]),
    .mp4_op_c(mp_op_c[4]),
    .mp4_op_credit(mp_op_credit[4]),
    .mp4_res_valid(mp_res_valid[4]),
    .mp4_res_tag(mp_res_tag[4]),
    .mp4_res_data(mp_res_data[4]),
    .mp4_res_credit(mp_res_credit[4]),
    .mp5_op_valid(mp_op_valid[5]),
    .mp5_op_tag(mp_op_tag[5]),
    .mp5_op_a(mp_op_a[5]),
    .mp5_op_b(mp_op_b[5]),
    .mp5_op_c(mp_op_c[5]),
    .mp5_op_credit(mp_op_credit[5]),
    .mp5_res_valid(mp_res_valid[5]),
    .mp5_res_tag(mp_res_tag[5]),
    .mp5_res_data(mp_res_data[5]),
    .mp5_res_credit(mp_res_credit[5]),
    .mp6_op_valid(mp_op_valid[6]),
    .mp6_op_tag(mp_op_tag[6]),
    .mp6_op_a(mp_op_a[6]),
    .mp6_op_b(mp_op_b[6]),
    .mp6_op_c(mp_op_c[6]),
    .mp6_op_credit(mp_op_credit[6]),
    .mp6_res_valid(mp_res_valid[6]),
    .mp6_res_tag(mp_res_tag[6]),
    .mp6_res_data(mp_res_data[6]),
    .mp6_res_credit(mp_res_credit[6]),
    .mp7_op_valid(mp_op_valid[7]),
    .mp7_op_tag(mp_op_tag[7]),
    .mp7_op_a(mp_op_a[7]),
    .mp7_op_b(mp_op_b[7]),
    .mp7_op_c(mp_op_c[7]),
    .mp7_op_credit(mp_op_credit[7]),
    .mp7_res_valid(mp_res_valid[7]),
    .mp7_res_tag(mp_res_tag[7]),
    .mp7_res_data(mp_res_data[7]),
    .mp7_res_credit(mp_res_credit[7]),
    .ld_valid0(ld_valid[0]),
    .ld_ready0(ld_ready[0]),
    .ld_tag0(ld_tag[0]),
    .ld_data0(ld_data[0]),
    .ld_valid1(ld_valid[1]),
    .ld_ready1(ld_ready[1]),
    .ld_tag1(ld_tag[1]),
    .ld_data1(ld_data[1])
  );

  clock_reset_gen u_clock_reset (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  decode_model #(.LATENCY(DECODE_LATENCY)) u_decode (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_req(fetch_req),
    .inst_valid(inst_valid),
    .inst_ready(inst_ready),
    .inst_op(inst_op)
  );

  axi_master_model u_axi (
    .core_clk(core_clk),
    .cfg_rst_n(cfg_rst_n),
    .axi_phase(axi_phase),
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
    .axi_rresp(axi_rresp)
  );

  load_store_model u_load_store (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_valid(mem_valid),
    .mem_store(mem_store),
    .mem_tag(mem_tag),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .mem_release(mem_release),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_tag(ld_tag),
    .ld_data(ld_data)
  );

  // run state
  longint cycle = 0;
  string test = "";
  string case_name = "";
  string cases_folder = "tests/cases";
  logic [31:0] config_words [38];
  logic [31:0] expect_words [65536];
  bit failing = 1'b0;
  bit keep_going = 1'b0;
  bit hold_requested = 1'b0;
  bit block_live = 1'b0;
  int core_low_cycles = 0;
  longint launch_cycle = 0;
  longint done_cycle = 0;
  int errors = 0;
  string first_error = "";

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void error(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
    $display("ERROR cycle %0d bench: %s", cycle, text);
  endfunction

  task automatic fail(input string reason);
    failing = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
    forever
      @(posedge core_clk);
  endtask

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    math_pipe_model #(.SLICE(s)) u_math_pipe (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .op_valid(mp_op_valid[s]),
      .op_tag(mp_op_tag[s]),
      .op_a(mp_op_a[s]),
      .op_b(mp_op_b[s]),
      .op_c(mp_op_c[s]),
      .op_credit(mp_op_credit[s]),
      .res_valid(mp_res_valid[s]),
      .res_tag(mp_res_tag[s]),
      .res_data(mp_res_data[s]),
      .res_credit(mp_res_credit[s]),
      .mem_valid(mem_valid[s]),
      .mem_store(mem_store[s]),
      .mem_tag(mem_tag[s]),
      .mem_addr(mem_addr[s]),
      .mem_data(mem_data[s]),
      .mem_release(mem_release[s])
    );

    always @(negedge core_clk)
      if (u_math_pipe.errors > 0 && errors == 0)
        error(u_math_pipe.first_error);
  end

  // first error ends the run
  always @(negedge core_clk) begin
    if (!failing) begin
      if (errors == 0 && u_decode.errors > 0)
        error(u_decode.first_error);
      if (errors == 0 && u_axi.errors > 0)
        error(u_axi.first_error);
      if (errors == 0 && u_load_store.errors > 0)
        error(u_load_store.first_error);
      if (errors > 0 && !keep_going)
        fail(first_error);
    end
  end

  // ports in reset, and inst ready afterwards
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      block_live <= 1'b0;
    end else begin
      core_low_cycles <= 0;
    end
    if ((!core_rst_n && core_low_cycles >= 15) || (core_rst_n && core_low_cycles > 0)) begin
      if (inst_ready[0] || inst_ready[1] || ld_ready[0] || ld_ready[1])
        error("a ready output is high while the block is in core reset");
      for (int s = 0; s < 8; s++) begin
        if (mp_res_credit[s])
          error($sformatf("mp%0d_res_credit pulses while the block is in core reset", s));
        if (mp_op_valid[s])
          error($sformatf("mp%0d_op_valid is high while the block is in core reset", s));
      end
      if (fetch_valid[0] || fetch_valid[1])
        error("a fetch request while the block is in core reset");
    end
    if (core_rst_n && core_low_cycles == 0) begin
      if (!block_live && inst_ready[0] && inst_ready[1])
        block_live <= 1'b1;
      if (block_live && !hold_requested && !(inst_ready[0] && inst_ready[1]))
        error("inst ready is low while the block is out of reset and not held");
    end
  end

  // after HOLD has had time to reach the slices and drain their pipelines, no op and no new fetch
  bit quiesce_checked = 1'b0;
  longint quiesce_from = 0;
  longint quiesce_last = -1;
  bit fetch_held [2] = '{1'b0, 1'b0};

  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (mp_op_valid[s] && hold_requested && cycle > quiesce_last)
        quiesce_last = cycle;
      if (quiesce_checked && cycle >= quiesce_from && mp_op_valid[s])
        error($sformatf("mp%0d_op_valid is high %0d cycles after HOLD was written", s, cycle - quiesce_from + QUIESCE_CYCLES));
    end
    for (int p = 0; p < 2; p++) begin
      if (fetch_valid[p] && !fetch_held[p] && hold_requested && cycle > quiesce_last)
        quiesce_last = cycle;
      if (quiesce_checked && cycle >= quiesce_from && fetch_valid[p] && !fetch_held[p])
        error($sformatf("a new request on fetch_valid%0d %0d cycles after HOLD was written", p, cycle - quiesce_from + QUIESCE_CYCLES));
      fetch_held[p] <= fetch_valid[p] && !fetch_ready[p];
    end
  end

  // opcode classes
  function automatic bit is_control(input logic [5:0] opcode);
    return (opcode >= 6'h10 && opcode <= 6'h13) || opcode == 6'h15 || opcode == 6'h16;
  endfunction

  function automatic bit is_branch(input logic [5:0] opcode);
    return opcode >= 6'h10 && opcode <= 6'h12;
  endfunction

  function automatic bit to_math_pipe(input logic [5:0] opcode);
    return opcode >= 6'h20 && opcode <= 6'h29;
  endfunction

  function automatic logic [2:0] sources_read(input logic [5:0] opcode);
    if ((opcode >= 6'h01 && opcode <= 6'h0b) || opcode == 6'h11 || opcode == 6'h29)
      return 3'b011;
    if (opcode == 6'h0c || opcode == 6'h12 || (opcode >= 6'h20 && opcode <= 6'h27))
      return 3'b111;
    if (opcode == 6'h0d || opcode == 6'h10 || opcode == 6'h28)
      return 3'b001;
    return 3'b000;
  endfunction

  function automatic bit writes_dst(input logic [5:0] opcode);
    return (opcode >= 6'h01 && opcode <= 6'h0f) || opcode == 6'h12 || (opcode >= 6'h20 && opcode <= 6'h28);
  endfunction

  // deliveries per slice
  longint slice_deliveries [8];
  longint slice_first_delivery [8];
  longint slice_last_delivery [8];

  // thread-block barrier ops, by warp 8 x slice + warp
  logic [3:0] barrier_id = 4'h0;
  longint barrier_delivery [64];

  // BSYNC ops of any barrier, by warp
  longint sync_delivery [64];

  // ops at one PC, by warp
  logic [31:0] watch_pc = 32'hffffffff;
  longint watch_delivery [64];

  // rows owed to each slice by the math pipe and the load/store unit
  int rows_owed [8];
  longint last_math_pipe_op [8];
  longint warp_math_pipe_op [64];

  // west path and branch path checks
  bit check_paths = 1'b0;
  longint history_cycle [64][3];
  logic [31:0] history_pc [64][3];
  logic [5:0] history_opcode [64][3];
  longint written [64][32];
  longint last_delivery [64];
  longint last_fetch [64];
  bit west_pending [64];
  longint west_start [64];
  logic [31:0] west_pc [64];
  logic [31:0] branch_pc [64];
  bit branch_pending [64];
  longint branch_start [64];
  int west_checked = 0;
  int west_discarded = 0;
  int west_worst = 0;
  int branch_checked = 0;
  int branch_discarded = 0;
  int branch_kept = 0;
  int branch_worst = 0;
  bit fetch_waiting [2];
  longint fetch_stalled = -1000;

  // port trace over a window of cycles, for failure analysis
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    string text;
    if ($value$plusargs("trace=%s", text))
      void'($sscanf(text, "%d,%d", trace_from, trace_to));
  end

  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      for (int p = 0; p < 2; p++) begin
        if (fetch_valid[p])
          $display("trace %0d fetch%0d slice %0d warp %0d entry %0d gen %0d pc %0d%s", cycle, p, fetch_req[p][39:37],
                   fetch_req[p][36:34], fetch_req[p][33], fetch_req[p][32], fetch_req[p][31:0], fetch_ready[p] ? "" : " (not ready)");
        if (inst_valid[p])
          $display("trace %0d inst%0d slice %0d warp %0d entry %0d pc %0d opcode %h dst %0d a %0d b %0d c %0d%s", cycle, p,
                   inst_op[p][95:93], inst_op[p][92:90], inst_op[p][89], inst_op[p][87:56], inst_op[p][55:50],
                   inst_op[p][49:45], inst_op[p][44:40], inst_op[p][39:35], inst_op[p][34:30], inst_ready[p] ? "" : " (not ready)");
        if (ld_valid[p])
          $display("trace %0d ld%0d slice %0d warp %0d quarter %0d dst %0d mask %h%s", cycle, p, ld_tag[p][20:18],
                   ld_tag[p][17:15], ld_tag[p][14:13], ld_tag[p][12:8], ld_tag[p][7:0], ld_ready[p] ? "" : " (not ready)");
      end
      for (int s = 0; s < 8; s++) begin
        if (mp_op_valid[s])
          $display("trace %0d mp%0d op kind %0d warp %0d quarter %0d dst %0d mask %h", cycle, s, mp_op_tag[s][22:21],
                   mp_op_tag[s][17:15], mp_op_tag[s][14:13], mp_op_tag[s][12:8], mp_op_tag[s][7:0]);
        if (mp_res_valid[s])
          $display("trace %0d mp%0d result warp %0d quarter %0d dst %0d mask %h", cycle, s, mp_res_tag[s][17:15],
                   mp_res_tag[s][14:13], mp_res_tag[s][12:8], mp_res_tag[s][7:0]);
      end
    end
  end

  task automatic clear_watch();
    for (int s = 0; s < 8; s++) begin
      slice_deliveries[s] = 0;
      slice_first_delivery[s] = -1;
      slice_last_delivery[s] = -1;
      rows_owed[s] = 0;
      last_math_pipe_op[s] = -1000;
    end
    for (int w = 0; w < 64; w++) begin
      barrier_delivery[w] = -1000;
      sync_delivery[w] = -1000;
      watch_delivery[w] = -1000;
      warp_math_pipe_op[w] = -1000;
      last_delivery[w] = -1000;
      last_fetch[w] = -1000;
      west_pending[w] = 1'b0;
      branch_pending[w] = 1'b0;
      for (int h = 0; h < 3; h++) begin
        history_cycle[w][h] = -1000;
        history_pc[w][h] = 32'h0;
        history_opcode[w][h] = 6'h0;
      end
      for (int r = 0; r < 32; r++)
        written[w][r] = -1000;
    end
    fetch_waiting[0] = 1'b0;
    fetch_waiting[1] = 1'b0;
  endtask

  initial
    clear_watch();

  // any other warp of the slice delivered an op since the given cycle
  function automatic bit slice_busy(input int w, input longint since);
    for (int v = 8 * (w / 8); v < 8 * (w / 8) + 8; v++)
      if (v != w && last_delivery[v] >= since)
        return 1'b1;
    return 1'b0;
  endfunction

  // no contention: the warp is idle, its sources are written and nothing else runs in its slice
  function automatic bit quiet(input int w, input logic [95:0] op);
    int recent;
    logic [2:0] reads;
    logic [4:0] source [3];
    recent = 0;
    for (int h = 0; h < 3; h++)
      if (history_cycle[w][h] >= cycle - 40)
        recent++;
    if (recent == 1 && !is_control(history_opcode[w][0]))
      return 1'b0;
    if (recent == 2 && !(is_control(history_opcode[w][1]) && history_pc[w][0] == history_pc[w][1] + 1
                         && op[87:56] != history_pc[w][0] + 1))
      return 1'b0;
    if (recent > 2)
      return 1'b0;
    reads = sources_read(op[55:50]);
    source[0] = op[44:40];
    source[1] = op[39:35];
    source[2] = op[34:30];
    for (int i = 0; i < 3; i++) begin
      if (reads[i] && written[w][source[i]] >= cycle - 40)
        return 1'b0;

      // two sources in one bank take two reads
      for (int j = 0; j < i; j++)
        if (reads[i] && reads[j] && source[i][1:0] == source[j][1:0])
          return 1'b0;
    end
    if (rows_owed[w / 8] != 0 || last_math_pipe_op[w / 8] >= cycle - 12)
      return 1'b0;
    return !slice_busy(w, cycle - 24);
  endfunction

  function automatic void delivered(input logic [95:0] op);
    int w;
    int s;
    w = int'(op[95:90]);
    s = int'(op[95:93]);
    slice_deliveries[s]++;
    if (slice_first_delivery[s] < 0)
      slice_first_delivery[s] = cycle;
    slice_last_delivery[s] = cycle;
    if (op[55:50] == 6'h16 && op[3:0] == barrier_id)
      barrier_delivery[w] = cycle;
    if (op[55:50] == 6'h16)
      sync_delivery[w] = cycle;
    if (op[87:56] == watch_pc)
      watch_delivery[w] = cycle;

    if (check_paths && quiet(w, op)) begin
      if (to_math_pipe(op[55:50])) begin
        west_pending[w] = 1'b1;
        west_start[w] = cycle;
        west_pc[w] = op[87:56];
      end else if (is_branch(op[55:50])) begin
        branch_pending[w] = 1'b1;
        branch_start[w] = cycle;
        branch_pc[w] = op[87:56];
      end
    end

    for (int h = 2; h > 0; h--) begin
      history_cycle[w][h] = history_cycle[w][h - 1];
      history_pc[w][h] = history_pc[w][h - 1];
      history_opcode[w][h] = history_opcode[w][h - 1];
    end
    history_cycle[w][0] = cycle;
    history_pc[w][0] = op[87:56];
    history_opcode[w][0] = op[55:50];
    if (writes_dst(op[55:50]))
      written[w][op[49:45]] = cycle;
    last_delivery[w] = cycle;
  endfunction

  // the first quarter of a quiet math-pipe op leaves 8 cycles after its op was on the pins
  function automatic void west_resolve(input int w, input bit seen);
    int taken;
    taken = int'(cycle - west_start[w]);
    if (seen || taken > 40) begin
      west_pending[w] = 1'b0;
      if (slice_busy(w, west_start[w] - 24) || fetch_stalled >= west_start[w] - 24) begin
        west_discarded++;
      end else if (!seen) begin
        error($sformatf("west path: op of slice %0d warp %0d on the pins in cycle %0d has not reached mp%0d_op_valid after 40 cycles",
                        w / 8, w % 8, west_start[w], w / 8));
      end else begin
        west_checked++;
        if (taken > west_worst)
          west_worst = taken;
        if (taken > 8)
          error($sformatf("west path: op of slice %0d warp %0d (pc %0d) on the pins in cycle %0d, first quarter on mp%0d_op_valid in cycle %0d, expected by %0d",
                          w / 8, w % 8, west_pc[w], west_start[w], w / 8, cycle, west_start[w] + 8));
      end
    end
  endfunction

  // (F2 - B) + 7 <= 15 with B = Pb + 4 + (n - 1) + 4, taking n = 4
  function automatic void branch_resolve(input int w, input bit seen, input logic [31:0] pc);
    int taken;
    taken = int'(cycle - branch_start[w]);
    if (seen || taken > 40) begin
      branch_pending[w] = 1'b0;

      // a fetch of pc + 2 follows a kept prefetch, so the next group needed no fetch
      if (seen && pc == branch_pc[w] + 2) begin
        branch_kept++;
      end else if (slice_busy(w, branch_start[w] - 24) || fetch_stalled >= branch_start[w] - 24
          || other_fetch_since(w, cycle - 3)) begin
        if (cycle >= trace_from && cycle <= trace_to)
          $display("trace %0d branch of warp %0d from cycle %0d set aside: slice %0d stall %0d fetch %0d", cycle, w,
                   branch_start[w], slice_busy(w, branch_start[w] - 24), fetch_stalled >= branch_start[w] - 24,
                   other_fetch_since(w, cycle - 3));
        branch_discarded++;
      end else if (!seen) begin
        error($sformatf("branch path: branch of slice %0d warp %0d on the pins in cycle %0d was followed by no fetch request",
                        w / 8, w % 8, branch_start[w]));
      end else begin
        branch_checked++;
        if (taken > branch_worst)
          branch_worst = taken;
        if (taken > 19)
          error($sformatf("branch path: branch of slice %0d warp %0d (pc %0d) on the pins in cycle %0d, next fetch request in cycle %0d, expected by %0d",
                          w / 8, w % 8, branch_pc[w], branch_start[w], cycle, branch_start[w] + 19));
      end
    end
  endfunction

  function automatic bit other_fetch_since(input int w, input longint since);
    for (int v = 0; v < 64; v++)
      if (v != w && last_fetch[v] >= since)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 8; s++)
        rows_owed[s] = 0;
      for (int w = 0; w < 64; w++) begin
        west_pending[w] = 1'b0;
        branch_pending[w] = 1'b0;
      end
      fetch_waiting[0] = 1'b0;
      fetch_waiting[1] = 1'b0;
    end else begin

      // ops on the west pins, lower PC first within a cycle
      if (inst_valid[0] && inst_ready[0] && inst_valid[1] && inst_ready[1] && inst_op[1][87:56] < inst_op[0][87:56]) begin
        delivered(inst_op[1]);
        delivered(inst_op[0]);
      end else begin
        for (int p = 0; p < 2; p++)
          if (inst_valid[p] && inst_ready[p])
            delivered(inst_op[p]);
      end

      // fetch requests, each counted in its first cycle on the pins
      for (int p = 0; p < 2; p++) begin
        if (fetch_valid[p] && !fetch_waiting[p]) begin
          int w;
          w = int'(fetch_req[p][39:34]);
          if (branch_pending[w] && cycle > branch_start[w] + 7)
            branch_resolve(w, 1'b1, fetch_req[p][31:0]);
          last_fetch[w] = cycle;
        end
        fetch_waiting[p] = fetch_valid[p] && !fetch_ready[p];
        if (!fetch_ready[p])
          fetch_stalled = cycle;
      end

      // math-pipe ops and returned rows
      for (int s = 0; s < 8; s++) begin
        if (mp_op_valid[s]) begin
          int w;
          w = 8 * s + int'(mp_op_tag[s][17:15]);
          if (mp_op_tag[s][22:21] != 2'd2)
            rows_owed[s]++;
          last_math_pipe_op[s] = cycle;
          warp_math_pipe_op[w] = cycle;
          if (west_pending[w])
            west_resolve(w, 1'b1);
        end
        if (mp_res_valid[s])
          rows_owed[s]--;
      end
      for (int p = 0; p < 2; p++)
        if (ld_valid[p] && ld_ready[p])
          rows_owed[ld_tag[p][20:18]]--;

      for (int w = 0; w < 64; w++) begin
        if (west_pending[w])
          west_resolve(w, 1'b0);
        if (branch_pending[w])
          branch_resolve(w, 1'b0, 32'h0);
      end
    end
  end

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LAUNCH_PC = 12'h008;
  localparam logic [11:0] LAUNCH = 12'h00c;
  localparam logic [11:0] DONE0 = 12'h010;
  localparam logic [11:0] DONE1 = 12'h014;
  localparam logic [11:0] ERROR = 12'h018;
  localparam logic [11:0] TBAR_MEMBERS = 12'h080;
  localparam logic [11:0] BIST_FAIL0 = 12'h100;
  localparam logic [11:0] BIST_FAIL1 = 12'h104;
  localparam logic [11:0] BIST_FAIL2 = 12'h108;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case();
    string folder;
    string names [4];
    folder = {cases_folder, "/", case_name};
    names = '{"program.hex", "memory.hex", "expect.hex", "config.hex"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]}))
        fail({"missing file ", folder, "/", names[i]});
    for (int i = 0; i < 38; i++)
      config_words[i] = 32'h0;
    for (int i = 0; i < 65536; i++)
      expect_words[i] = 32'h0;
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    u_decode.load_program({folder, "/program.hex"}, config_words[36]);
    u_load_store.load_memory({folder, "/memory.hex"});
    if (config_words[34] == 0 || config_words[35] == 0)
      fail({"config.hex of ", case_name, " gives no watchdog or no instruction count"});
  endtask

  task automatic reload_memory();
    u_load_store.load_memory({cases_folder, "/", case_name, "/memory.hex"});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_live(input string after);
    for (int i = 0; i < 400 && !block_live; i++)
      @(posedge core_clk);
    if (!block_live)
      fail({"inst ready did not rise within 400 cycles after ", after});
  endtask

  // configuration words as last written, so that configure() writes only those that change
  logic [31:0] config_written [33];
  bit config_known = 1'b0;

  function automatic int config_index(input logic [11:0] address);
    if (address == LAUNCH_PC)
      return 32;
    if (address >= TBAR_MEMBERS && address < TBAR_MEMBERS + 12'h80 && address[1:0] == 2'b00)
      return int'((address - TBAR_MEMBERS) >> 2);
    return -1;
  endfunction

  // both resets clear every configuration register
  task automatic reset_both();
    for (int i = 0; i < 33; i++)
      config_written[i] = 32'h0;
    config_known = 1'b1;
    u_clock_reset.hold_both(20);
    u_clock_reset.release_both();
    wait_live("reset");
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    if (config_index(address) >= 0)
      config_written[config_index(address)] = data;
    u_axi.write(address, data, 4'hf, response);
    if (response != 2'b00)
      fail($sformatf("axi write of %h to %h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("axi read of %h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic configure();
    for (int i = 0; i < 32; i++)
      if (!config_known || config_written[i] != config_words[2 + i])
        axi_write(TBAR_MEMBERS + 12'(4 * i), config_words[2 + i]);
    if (!config_known || config_written[32] != config_words[0])
      axi_write(LAUNCH_PC, config_words[0]);
  endtask

  task automatic launch();
    axi_write(LAUNCH, config_words[1]);
    launch_cycle = u_axi.write_cycle;
  endtask

  // every warp done, polled over AXI, with the done cycle taken from the read that first saw it
  task automatic wait_done();
    logic [31:0] done [2];
    longint seen [2];
    longint limit;
    limit = launch_cycle + longint'(config_words[34]);
    wait_cycles(32);
    for (int i = 0; i < 2; i++) begin
      done[i] = 32'h0;
      while (done[i] != 32'hffffffff) begin
        if (cycle > limit) begin
          logic [31:0] other;
          axi_read(i == 0 ? DONE1 : DONE0, other);
          fail($sformatf("watchdog: %0d cycles after launch, DONE%0d %h DONE%0d %h", config_words[34], i, done[i],
                         1 - i, other));
        end
        axi_read(i == 0 ? DONE0 : DONE1, done[i]);
        seen[i] = u_axi.read_cycle;
      end
    end
    done_cycle = seen[0] > seen[1] ? seen[0] : seen[1];
  endtask

  function automatic bit neighbors_idle();
    if (u_load_store.outstanding() != 0 || u_decode.pending.size() != 0)
      return 1'b0;
    if (inst_valid[0] || inst_valid[1])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit math_pipes_idle();
    return gen_slice[0].u_math_pipe.idle() && gen_slice[1].u_math_pipe.idle() && gen_slice[2].u_math_pipe.idle()
           && gen_slice[3].u_math_pipe.idle() && gen_slice[4].u_math_pipe.idle() && gen_slice[5].u_math_pipe.idle()
           && gen_slice[6].u_math_pipe.idle() && gen_slice[7].u_math_pipe.idle();
  endfunction

  function automatic bit math_pipes_busy();
    return gen_slice[0].u_math_pipe.outstanding_results() + gen_slice[1].u_math_pipe.outstanding_results()
           + gen_slice[2].u_math_pipe.outstanding_results() + gen_slice[3].u_math_pipe.outstanding_results()
           + gen_slice[4].u_math_pipe.outstanding_results() + gen_slice[5].u_math_pipe.outstanding_results()
           + gen_slice[6].u_math_pipe.outstanding_results() + gen_slice[7].u_math_pipe.outstanding_results() > 0;
  endfunction

  // every credit back and nothing owed on any port
  task automatic drain(input string what);
    int quiet_cycles;
    quiet_cycles = 0;
    for (int i = 0; i < 4000 && quiet_cycles < 32; i++) begin
      @(posedge core_clk);
      quiet_cycles = (neighbors_idle() && math_pipes_idle()) ? quiet_cycles + 1 : 0;
    end
    if (quiet_cycles < 32)
      fail($sformatf("%s: credits or rows still outstanding 4000 cycles later (loads %0d, unanswered fetches %0d, math pipes idle %0d)",
                     what, u_load_store.outstanding(), u_decode.pending.size(), math_pipes_idle()));
  endtask

  task automatic check_memory(input string what);
    int mismatches;
    int first;
    mismatches = 0;
    first = -1;
    for (int a = 0; a < 65536; a++) begin
      if (u_load_store.memory[a] !== expect_words[a]) begin
        if (mismatches < 4)
          $display("memory word %0d: %h, expected %h", a, u_load_store.memory[a], expect_words[a]);
        if (first < 0)
          first = a;
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d memory words differ from expect.hex, first word %0d is %h, expected %h", what, mismatches,
                     first, u_load_store.memory[first], expect_words[first]));
  endtask

  // launch, run to done and check every word and done bit
  task automatic run_program(input string what);
    configure();
    launch();
    wait_done();
    drain(what);
    expect_register(DONE0, 32'hffffffff, what);
    expect_register(DONE1, 32'hffffffff, what);
    expect_register(ERROR, config_words[37], what);
    check_memory(what);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = ~{32{value}};
    while (status[bit_index] !== value) begin
      if (cycle > start + limit)
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, limit));
      axi_read(STATUS, status);
    end
  endtask

  task automatic test_mixed();
    longint cycles;
    read_case();
    reset_both();
    run_program("mixed");
    cycles = done_cycle - launch_cycle;
    $display("mixed: %0d warp instructions in %0d cycles from launch to the last done", config_words[35], cycles);
    $display("FIGURE mixed_warp_ipc %.2f", real'(config_words[35]) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);
  endtask

  // every op of the virus is a fully active warp instruction of four quarters, and the program
  // runs straight through, so its control ops give the branch rows
  task automatic test_virus();
    longint cycles;
    longint quarters;
    longint rows;
    int length;
    int control_ops;
    read_case();
    length = 0;
    control_ops = 0;
    for (int pc = 0; pc < 4096; pc++) begin
      if (u_decode.program_words[pc] != 56'h0)
        length = pc + 1;
      if (is_control(u_decode.program_words[pc][55:50]))
        control_ops++;
    end
    if (64 * length != int'(config_words[35]))
      fail("virus: the program does not run straight through, so its branch rows are unknown");
    reset_both();
    run_program("virus");
    cycles = done_cycle - launch_cycle;
    quarters = 4 * longint'(config_words[35]) / 8;
    rows = 32 * control_ops;
    for (int s = 0; s < 8; s++) begin
      longint span;
      span = slice_last_delivery[s] - slice_first_delivery[s];
      $display("virus slice %0d: %0d quarter-warps, ops on the west pins over %0d cycles, pc_port_busy %.3f scan_busy %.3f",
               s, quarters, span, real'(rows) / real'(cycles), real'(rows) / real'(cycles));
      if (span > quarters + 64)
        fail($sformatf("virus: slice %0d took %0d cycles from its first op to its last for %0d quarter-warps", s, span,
                       quarters));
    end
    $display("FIGURE virus_cycles %0d", done_cycle);
    if (done_cycle >= 50000)
      fail($sformatf("virus: the last warp was done in testbench cycle %0d, limit 50000", done_cycle));
  endtask

  task automatic test_divergence();
    read_case();
    reset_both();
    check_paths = 1'b1;
    run_program("divergence");
    check_paths = 1'b0;
    $display("west path: %0d ops checked, %0d set aside for contention, longest %0d cycles (limit 8)", west_checked,
             west_discarded, west_worst);
    $display("branch path: %0d branches checked, %0d set aside for contention, %0d with the next group's op prefetched, longest fetch after branch %0d cycles (limit 19 with n = 4)",
             branch_checked, branch_discarded, branch_kept, branch_worst);
    if (west_checked == 0)
      fail("divergence: no math-pipe op met the conditions of the west-path check");
    if (branch_checked == 0)
      fail("divergence: no branch met the conditions of the branch-path check");
  endtask

  task automatic test_program();
    read_case();
    reset_both();
    run_program(test);
  endtask

  task automatic test_barriers();
    test_program();
    case_name = "lone_lane";
    read_case();
    run_program("barriers, lone_lane");
    test_block_release();
  endtask

  // opcodes of the programs that the bench writes itself
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_ADD = 6'h01;
  localparam logic [5:0] OP_AND = 6'h03;
  localparam logic [5:0] OP_ADDI = 6'h0d;
  localparam logic [5:0] OP_MOVI = 6'h0e;
  localparam logic [5:0] OP_TID = 6'h0f;
  localparam logic [5:0] OP_BNZ = 6'h10;
  localparam logic [5:0] OP_EXIT = 6'h13;
  localparam logic [5:0] OP_BSET = 6'h14;
  localparam logic [5:0] OP_BWAIT = 6'h15;
  localparam logic [5:0] OP_BSYNC = 6'h16;
  localparam logic [5:0] OP_MATH = 6'h20;
  localparam logic [5:0] OP_LD = 6'h28;
  localparam logic [5:0] OP_ST = 6'h29;

  task automatic clear_program();
    for (int i = 0; i < 4096; i++)
      u_decode.program_words[i] = 56'h0;
    u_decode.image_base = 32'h0;
  endtask

  task automatic place(input int pc, input logic [5:0] opcode, input int dst, input int a, input int b, input int c,
                       input int imm);
    u_decode.program_words[pc % 4096] = {opcode, 5'(dst), 5'(a), 5'(b), 5'(c), 30'(imm)};
  endtask

  function automatic logic [31:0] untouched(input int address);
    return 32'h5eed0000 ^ 32'(address);
  endfunction

  // polls DONE0 and DONE1 until every warp of the mask reads done, for at most the given cycles
  task automatic wait_warps_done(input logic [63:0] warps, input int limit, output bit finished,
                                 output logic [63:0] seen);
    longint start;
    start = cycle;
    seen = 64'h0;
    finished = 1'b0;
    while (!finished && cycle < start + limit) begin
      axi_read(DONE0, seen[31:0]);
      axi_read(DONE1, seen[63:32]);
      finished = (seen & warps) == warps;
    end
  endtask

  // Thread-block barrier 4 has slice 1 warp 5 as its only member. Both warp 5s run one program
  // from 0x200. In slice 0 lanes 4 to 7 of each quarter (group A) branch down to 0x100 and park
  // at BSYNC 4, while lanes 0 to 3 (group B) run on through two control ops. In slice 1 every
  // lane branches, so the member parks whole and arrives. The decode model holds the member's
  // ops from 0x100 for a swept number of cycles, which moves the release across group B's
  // control ops.
  localparam int PARK_PC = 'h100;
  localparam int SPLIT_PC = 'h200;
  localparam int SECOND_PC = 'h300;
  localparam int JOIN_PC = 'h400;
  localparam int RELEASE_REGION = 24;
  localparam int SUBJECT_TID = 160;
  localparam int MEMBER_TID = 416;

  typedef struct {
    logic [1:0] kind;
    logic [2:0] func;
    logic [1:0] quarter;
    logic [7:0] mask;
  } pipe_op_t;

  pipe_op_t subject_ops [$];
  bit subject_watch = 1'b0;
  longint group_b_start = -1;

  always @(posedge core_clk) begin
    if (subject_watch && core_rst_n && mp_op_valid[0] && mp_op_tag[0][17:15] == 3'd5) begin
      pipe_op_t op;
      op.kind = mp_op_tag[0][22:21];
      op.func = mp_op_tag[0][20:18];
      op.quarter = mp_op_tag[0][14:13];
      op.mask = mp_op_tag[0][7:0];
      if (op.kind == 2'd0 && op.func == 3'd1 && group_b_start < 0)
        group_b_start = cycle;
      subject_ops.push_back(op);
    end
  end

  // group B's second control op: a branch in case (a), EXIT in (b), BSYNC 4 and a jump in (c)
  task automatic release_program(input int variant);
    clear_program();
    place(SPLIT_PC, OP_TID, 1, 0, 0, 0, 0);
    place(SPLIT_PC + 1, OP_MOVI, 2, 0, 0, 0, 'h104);
    place(SPLIT_PC + 2, OP_AND, 6, 1, 2, 0, 0);
    place(SPLIT_PC + 3, OP_ADDI, 9, 1, 0, 0, 2048 * RELEASE_REGION);
    place(SPLIT_PC + 4, OP_BNZ, 0, 6, 0, 0, PARK_PC);
    place(SPLIT_PC + 5, OP_MATH | 6'd1, 21, 1, 1, 2, 0);
    place(SPLIT_PC + 6, OP_NOP, 0, 0, 0, 0, 0);
    place(SPLIT_PC + 7, OP_BNZ, 0, 2, 0, 0, SECOND_PC);

    place(PARK_PC, OP_BSYNC, 0, 0, 0, 0, 4);
    place(PARK_PC + 1, OP_MATH | 6'd5, 20, 1, 1, 6, 0);
    place(PARK_PC + 2, OP_ST, 0, 9, 20, 0, 0);
    place(PARK_PC + 3, OP_EXIT, 0, 0, 0, 0, 0);

    place(SECOND_PC, OP_MATH | 6'd2, 22, 21, 1, 2, 0);
    place(SECOND_PC + 1, OP_NOP, 0, 0, 0, 0, 0);
    case (variant)
      0: place(SECOND_PC + 2, OP_BNZ, 0, 2, 0, 0, JOIN_PC);
      1: place(SECOND_PC + 2, OP_EXIT, 0, 0, 0, 0, 0);
      default: begin
        place(SECOND_PC + 2, OP_BSYNC, 0, 0, 0, 0, 4);
        place(SECOND_PC + 3, OP_BNZ, 0, 2, 0, 0, JOIN_PC);
      end
    endcase

    place(JOIN_PC, OP_MATH | 6'd3, 23, 22, 21, 2, 0);
    place(JOIN_PC + 1, OP_ST, 0, 9, 23, 0, 0);
    place(JOIN_PC + 2, OP_EXIT, 0, 0, 0, 0, 0);
  endtask

  // Slice 0 warp 5's ops on mp0_op_valid, cut into warp instructions. Each group runs each of
  // its instructions once in all four quarters, group A with mask f0 and group B with mask 0f.
  function automatic string subject_fault(input int variant);
    int count [string];
    int instructions;
    int start;
    int group_a_end;
    int join_start;
    string name;
    instructions = 0;
    start = 0;
    group_a_end = -1;
    join_start = -1;
    while (start < subject_ops.size()) begin
      int stop;
      logic [3:0] quarters;
      stop = start;
      quarters = 4'h0;
      while (stop < subject_ops.size() && subject_ops[stop].kind == subject_ops[start].kind
             && subject_ops[stop].func == subject_ops[start].func && subject_ops[stop].mask == subject_ops[start].mask
             && (stop == start || subject_ops[stop].quarter > subject_ops[stop - 1].quarter)) begin
        quarters[subject_ops[stop].quarter] = 1'b1;
        stop++;
      end
      if (subject_ops[start].kind == 2'd2)
        name = $sformatf("ST with mask %h", subject_ops[start].mask);
      else
        name = $sformatf("MATH func %0d with mask %h", subject_ops[start].func, subject_ops[start].mask);
      if (quarters != 4'hf)
        return $sformatf("%s left in quarters %b alone, where a group holds lanes of all four", name, quarters);
      if (subject_ops[start].mask == 8'hf0)
        group_a_end = stop;
      if (subject_ops[start].func == 3'd3 && join_start < 0)
        join_start = start;
      count[name] = count.exists(name) ? count[name] + 1 : 1;
      instructions++;
      start = stop;
    end
    foreach (count[key])
      if (count[key] != 1)
        return $sformatf("%s ran %0d times", key, count[key]);
    if (!count.exists("MATH func 5 with mask f0") || !count.exists("ST with mask f0"))
      return "group A never ran its MATH and its store";
    if (!count.exists("MATH func 1 with mask 0f") || !count.exists("MATH func 2 with mask 0f")
        || instructions != (variant == 1 ? 4 : 6))
      return $sformatf("%0d warp instructions on mp0_op_valid, expected %0d", instructions, variant == 1 ? 4 : 6);
    if (variant == 2 && join_start < group_a_end)
      return "group B ran past its BSYNC 4 before group A had exited";
    return "";
  endfunction

  function automatic string release_memory_fault(input int variant);
    for (int n = 0; n < 64; n++) begin
      logic [31:0] tid;
      logic [31:0] value;
      logic [31:0] expected;
      int address;
      tid = 32'(n < 32 ? SUBJECT_TID + n : MEMBER_TID + n - 32);
      address = 2048 * RELEASE_REGION + int'(tid);
      if (n >= 32 || n % 8 >= 4) begin
        expected = gen_slice[0].u_math_pipe.compute(3'd5, tid, tid, tid & 32'h104);
      end else if (variant == 1) begin
        expected = untouched(address);
      end else begin
        value = gen_slice[0].u_math_pipe.compute(3'd1, tid, tid, 32'h104);
        expected = gen_slice[0].u_math_pipe.compute(3'd3, gen_slice[0].u_math_pipe.compute(3'd2, value, tid, 32'h104),
                                                    value, 32'h104);
      end
      if (u_load_store.memory[address] !== expected)
        return $sformatf("word %0d of thread %0d is %h, expected %h", address, tid, u_load_store.memory[address], expected);
    end
    return "";
  endfunction

  // one launch, with the member's BSYNC held until the given cycle after the LAUNCH write;
  // returns the cycle of the member's BSYNC on the pins less that of group B's first op
  task automatic release_launch(input int variant, input int hold, output int offset);
    logic [31:0] done;
    longint start;
    string what;
    string fault;
    for (int t = 0; t < 32; t++) begin
      u_load_store.memory[2048 * RELEASE_REGION + SUBJECT_TID + t] = untouched(2048 * RELEASE_REGION + SUBJECT_TID + t);
      u_load_store.memory[2048 * RELEASE_REGION + MEMBER_TID + t] = untouched(2048 * RELEASE_REGION + MEMBER_TID + t);
    end
    subject_ops.delete();
    group_b_start = -1;
    subject_watch = 1'b1;
    u_decode.hold_slices = 8'h02;
    u_decode.hold_pc = PARK_PC;
    u_decode.hold_pc_end = SPLIT_PC;
    axi_write(LAUNCH, 32'h0320);
    launch_cycle = u_axi.write_cycle;
    while (cycle < launch_cycle + hold)
      @(posedge core_clk);
    u_decode.hold_slices = 8'h00;

    start = cycle;
    done = 32'h0;
    fault = "";
    while (!(done[5] && done[13])) begin
      if (cycle > start + 1000) begin
        fault = $sformatf("DONE0 still reads %h 1000 cycles later", done);
        break;
      end
      axi_read(DONE0, done);
    end
    subject_watch = 1'b0;
    offset = int'(barrier_delivery[13] - group_b_start);
    what = $sformatf("release, case (%c), member's BSYNC on the pins %0d cycles after slice 0 warp 5's first MATH func 1",
                     8'h61 + 8'(variant), offset);
    if (fault == "")
      fault = subject_fault(variant);
    if (fault == "")
      fault = release_memory_fault(variant);
    if (fault != "")
      fail({what, ": ", fault});
  endtask

  // The hold is set from the launch before. The warps' start moves by a cycle with the state of
  // the spine, so a launch that misses its offset is made again. An offset still missed fails the
  // run, since the window it stands for went untested.
  task automatic release_sweep(input int variant, input int first, input int last);
    int lead;
    int offset;
    int launches;
    string missed;
    release_program(variant);
    lead = 90;
    launches = 0;
    missed = "";
    for (int target = first; target <= last; target++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        release_launch(variant, target + lead, offset);
        launches++;
        lead += target - offset;
        if (offset == target)
          break;
      end
      if (offset != target)
        missed = {missed, $sformatf(" %0d", target)};
    end
    if (missed != "")
      fail($sformatf("release, case (%c): the member's BSYNC could not be put on the pins at offsets%s",
                     8'h61 + 8'(variant), missed));
    $display("release, case (%c): member's BSYNC on the pins %0d to %0d cycles after group B's first op, %0d launches",
             8'h61 + 8'(variant), first, last, launches);
  endtask

  // The offsets put the release at slice 0 in the cycles between the claim of group B's first
  // control op and its choice, and likewise for its second control op, where BSYNC 4 takes effect
  // a few cycles before the claim. The first control op is the same in every case, so case (a)
  // alone covers it.
  task automatic test_block_release();
    u_clock_reset.assert_core();
    wait_cycles(20);
    u_clock_reset.release_core();
    wait_live("the core reset before the release sweep");
    u_decode.reorder = 1'b0;
    barrier_id = 4'd4;
    axi_write(TBAR_MEMBERS + 12'h20, 32'h00002000);
    axi_write(TBAR_MEMBERS + 12'h24, 32'h0);
    axi_write(LAUNCH_PC, SPLIT_PC);
    release_sweep(0, -7, -5);
    release_sweep(1, 26, 32);
    release_sweep(2, 19, 21);
    release_sweep(2, 26, 32);
    arrive_in_release();
    late_answer();
    recheck_without_release();
  endtask

  // Thread-block barrier 5 has warp 2 of an odd slice as its only member, and barrier 6 warp 2 of
  // the even slice below it. Both warps are launched together, and each arrives at its own
  // barrier. The decode model holds the even slice's BSYNC 6 for a set number of cycles, which
  // puts each warp's arrival in turn on the cycle in which the other barrier is released (offsets
  // -3 and 3). Each barrier must still be released, and both warps finish. The four pairs of
  // slices give every slice's arrival port such a meeting.
  localparam int ARRIVE_PC = 'h780;

  task automatic arrive_launch(input int odd, input int hold, output int offset);
    longint first;
    bit finished;
    logic [63:0] seen;
    logic [63:0] warps;
    u_decode.hold_slices = 8'(1 << (odd - 1));
    u_decode.hold_pc = ARRIVE_PC + 4;
    u_decode.hold_pc_end = ARRIVE_PC + 5;
    axi_write(LAUNCH, {16'h0, 8'(3 << (odd - 1)), 8'h04});
    first = u_axi.write_cycle;
    while (cycle < first + hold)
      @(posedge core_clk);
    u_decode.hold_slices = 8'h00;
    warps = 64'h0;
    warps[8 * odd + 2] = 1'b1;
    warps[8 * odd - 6] = 1'b1;
    wait_warps_done(warps, 600, finished, seen);
    offset = int'(sync_delivery[8 * odd - 6] - sync_delivery[8 * odd + 2]);
    if (!finished)
      fail($sformatf("arrival in a release: slice %0d warp 2's BSYNC 6 on the pins %0d cycles after slice %0d warp 2's BSYNC 5, DONE reads %h 600 cycles later",
                     odd - 1, offset, odd, seen));
  endtask

  task automatic arrive_in_release();
    int lead;
    int offset;
    int launches;
    string missed;
    clear_program();
    place(ARRIVE_PC, OP_TID, 1, 0, 0, 0, 0);
    place(ARRIVE_PC + 1, OP_MOVI, 2, 0, 0, 0, 256);
    place(ARRIVE_PC + 2, OP_AND, 3, 1, 2, 0, 0);
    place(ARRIVE_PC + 3, OP_BNZ, 0, 3, 0, 0, ARRIVE_PC + 8);
    place(ARRIVE_PC + 4, OP_BSYNC, 0, 0, 0, 0, 6);
    place(ARRIVE_PC + 5, OP_EXIT, 0, 0, 0, 0, 0);

    // the even slice fetches two ops past its EXIT, which must not be a BSYNC
    place(ARRIVE_PC + 8, OP_BSYNC, 0, 0, 0, 0, 5);
    place(ARRIVE_PC + 9, OP_EXIT, 0, 0, 0, 0, 0);
    axi_write(LAUNCH_PC, ARRIVE_PC);
    lead = 58;
    launches = 0;
    missed = "";
    for (int odd = 1; odd < 8; odd += 2) begin
      logic [63:0] member_odd;
      logic [63:0] member_even;
      member_odd = 64'h1 << (8 * odd + 2);
      member_even = 64'h1 << (8 * odd - 6);
      axi_write(TBAR_MEMBERS + 12'h28, member_odd[31:0]);
      axi_write(TBAR_MEMBERS + 12'h2c, member_odd[63:32]);
      axi_write(TBAR_MEMBERS + 12'h30, member_even[31:0]);
      axi_write(TBAR_MEMBERS + 12'h34, member_even[63:32]);
      for (int target = -3; target <= 3; target += 6) begin
        for (int attempt = 0; attempt < 3; attempt++) begin
          arrive_launch(odd, target + lead, offset);
          launches++;
          if (offset == target)
            break;
          lead += target - offset;
        end
        if (offset != target)
          missed = {missed, $sformatf(" %0d (slices %0d and %0d)", target, odd - 1, odd)};
      end
    end
    if (missed != "")
      fail({"arrival in a release: the BSYNC 6 could not be put on the pins at offsets", missed});
    $display("arrival in a release: BSYNC 6 on the pins 3 cycles before and after BSYNC 5 in four pairs of slices, %0d launches",
             launches);
  endtask

  // late answer after a BSYNC. warp 6 of slice 0 parks whole at thread-block barrier 3, and the
  // decode model answers the prefetch of the op after its BSYNC 70 cycles late. the release sweep
  // moves the release across that answer with a second member, warp 6 of slice 1, whose BSYNC is
  // held, and the answer sweep moves the answer, with slice 3 warp 2 the only member of barrier 6.
  // an answer that comes before the release's scan is dropped and fetched again, and one that
  // comes after it is kept, so each sweep must show both, or it missed the cycle between them.
  localparam int LATE_RELEASE_PC = 'h800;
  localparam int LATE_ANSWER_PC = 'hc00;
  localparam int LATE_STRIDE = 16;
  localparam int LATE_REGION = 25;
  localparam int LATE_WAIT = 70;

  int late_warp = -1;
  logic [31:0] late_pc;
  int late_requests;
  longint late_request_cycle;
  longint late_answer_cycle;
  pipe_op_t late_ops [$];

  always @(posedge core_clk) begin
    if (core_rst_n && late_warp >= 0) begin
      for (int p = 0; p < 2; p++) begin
        if (fetch_valid[p] && fetch_ready[p] && int'(fetch_req[p][39:34]) == late_warp
            && fetch_req[p][31:0] == late_pc) begin
          if (late_requests == 0)
            late_request_cycle = cycle;
          late_requests++;
        end
        if (inst_valid[p] && inst_ready[p] && int'(inst_op[p][95:90]) == late_warp && inst_op[p][87:56] == late_pc
            && late_answer_cycle < 0)
          late_answer_cycle = cycle;
      end
      if (mp_op_valid[late_warp / 8] && int'(mp_op_tag[late_warp / 8][17:15]) == late_warp % 8) begin
        pipe_op_t op;
        op.kind = mp_op_tag[late_warp / 8][22:21];
        op.func = mp_op_tag[late_warp / 8][20:18];
        op.quarter = mp_op_tag[late_warp / 8][14:13];
        op.mask = mp_op_tag[late_warp / 8][7:0];
        late_ops.push_back(op);
      end
    end
  end

  // returns the pc of the BSYNC
  task automatic late_program(input int base, input int barrier, output int sync_pc);
    place(base, OP_TID, 1, 0, 0, 0, 0);
    place(base + 1, OP_MOVI, 2, 0, 0, 0, 256);
    place(base + 2, OP_ADDI, 9, 1, 0, 0, 2048 * LATE_REGION);
    place(base + 3, OP_MATH | 6'd2, 21, 1, 2, 2, 0);
    place(base + 4, OP_BSYNC, 0, 0, 0, 0, barrier);
    place(base + 5, OP_MATH | 6'd1, 20, 1, 1, 21, 0);
    place(base + 6, OP_MATH | 6'd3, 22, 21, 1, 2, 0);
    place(base + 7, OP_ST, 0, 9, 20, 0, 0);
    place(base + 8, OP_EXIT, 0, 0, 0, 0, 0);
    sync_pc = base + 4;
  endtask

  // every op in all four quarters with all lanes, in program order, and the stored func 1 results
  function automatic string late_fault(input int w);
    string seen;
    string expected;
    int start;
    seen = "";
    start = 0;
    while (start < late_ops.size()) begin
      int stop;
      logic [3:0] quarters;
      string name;
      stop = start;
      quarters = 4'h0;
      while (stop < late_ops.size() && late_ops[stop].kind == late_ops[start].kind
             && late_ops[stop].func == late_ops[start].func
             && (stop == start || late_ops[stop].quarter > late_ops[stop - 1].quarter)) begin
        if (late_ops[stop].mask != 8'hff)
          return $sformatf("quarter %0d left with mask %h", late_ops[stop].quarter, late_ops[stop].mask);
        quarters[late_ops[stop].quarter] = 1'b1;
        stop++;
      end
      name = late_ops[start].kind == 2'd2 ? "ST" : $sformatf("MATH func %0d", late_ops[start].func);
      if (quarters != 4'hf)
        return $sformatf("%s left in quarters %b alone", name, quarters);
      seen = {seen, seen == "" ? "" : ", ", name};
      start = stop;
    end
    expected = "MATH func 2, MATH func 1, MATH func 3, ST";
    if (seen != expected)
      return $sformatf("mp%0d_op_valid carried %s, expected %s", w / 8, seen == "" ? "nothing" : seen, expected);
    for (int t = 0; t < 32; t++) begin
      logic [31:0] tid;
      logic [31:0] value;
      int address;
      tid = 32'(32 * w + t);
      value = gen_slice[0].u_math_pipe.compute(3'd2, tid, 32'd256, 32'd256);
      value = gen_slice[0].u_math_pipe.compute(3'd1, tid, tid, value);
      address = 2048 * LATE_REGION + int'(tid);
      if (u_load_store.memory[address] !== value)
        return $sformatf("word %0d of thread %0d is %h, expected %h", address, tid, u_load_store.memory[address], value);
    end
    return "";
  endfunction

  // one launch of warp w, and of a member in warp m (-1 for none) whose BSYNC is held until the
  // given cycle after the LAUNCH write; returns the member's BSYNC on the pins less warp w's
  task automatic late_launch(input int w, input int m, input int barrier, input int base, input int answer_cycles,
                             input int hold, input string what, output int offset);
    int sync_pc;
    logic [31:0] done;
    longint start;
    string fault;
    late_program(base, barrier, sync_pc);
    for (int t = 0; t < 32; t++)
      u_load_store.memory[2048 * LATE_REGION + 32 * w + t] = untouched(2048 * LATE_REGION + 32 * w + t);
    late_ops.delete();
    late_requests = 0;
    late_request_cycle = -1;
    late_answer_cycle = -1;
    late_pc = sync_pc + 1;
    late_warp = w;
    sync_delivery[w] = -1000;
    u_decode.late_answer[{6'(w), 32'(sync_pc + 1)}] = answer_cycles;
    axi_write(LAUNCH_PC, base);
    if (m >= 0) begin
      sync_delivery[m] = -1000;
      u_decode.hold_slices = 8'(1 << (m / 8));
      u_decode.hold_pc = sync_pc;
      u_decode.hold_pc_end = sync_pc + 1;
      axi_write(LAUNCH, {16'h0, 8'(1 << (w / 8) | 1 << (m / 8)), 8'(1 << (w % 8))});
    end else begin
      axi_write(LAUNCH, {16'h0, 8'(1 << (w / 8)), 8'(1 << (w % 8))});
    end
    launch_cycle = u_axi.write_cycle;
    while (cycle < launch_cycle + hold)
      @(posedge core_clk);
    u_decode.hold_slices = 8'h00;

    start = cycle;
    done = 32'h0;
    fault = "";
    while (!(done[w] && (m < 0 || done[m]))) begin
      if (cycle > start + 1000) begin
        fault = $sformatf("DONE0 still reads %h 1000 cycles later", done);
        break;
      end
      axi_read(DONE0, done);
    end
    late_warp = -1;
    offset = m < 0 ? 0 : int'(sync_delivery[m] - sync_delivery[w]);
    if (fault == "" && late_answer_cycle - late_request_cycle != answer_cycles)
      fault = $sformatf("the op at %0d was on the pins %0d cycles after its request, expected %0d", sync_pc + 1,
                        late_answer_cycle - late_request_cycle, answer_cycles);
    if (fault == "")
      fault = late_fault(w);
    if (fault != "")
      fail($sformatf("%s, slice %0d warp %0d, BSYNC at %0d: %s", what, w / 8, w % 8, sync_pc, fault));
  endtask

  // the points at which the op after the BSYNC was fetched again
  task automatic late_refetched(input bit refetched [int], input string sweep, output string text);
    int count;
    int low;
    int high;
    count = 0;
    low = 0;
    high = 0;
    foreach (refetched[v]) begin
      if (refetched[v]) begin
        if (count == 0)
          low = v;
        high = v;
        count++;
      end
    end
    if (count == 0 || count == refetched.size())
      fail($sformatf("late answer, %s: the op after the BSYNC was fetched again at %0d of %0d points, so the answers missed one side of the release's scan",
                     sweep, count, refetched.size()));
    text = $sformatf("fetched again at %0d of %0d (%0d to %0d)", count, refetched.size(), low, high);
  endtask

  task automatic late_release_sweep(input int first, input int last);
    bit refetched [int];
    int lead;
    int offset;
    int launches;
    string missed;
    string outcome;
    axi_write(TBAR_MEMBERS + 12'h18, 32'h00004040);
    axi_write(TBAR_MEMBERS + 12'h1c, 32'h0);
    lead = 39;
    launches = 0;
    missed = "";
    for (int target = first; target <= last; target++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        late_launch(6, 14, 3, LATE_RELEASE_PC + LATE_STRIDE * (launches % 64), LATE_WAIT, target + lead,
                    $sformatf("late answer, member's BSYNC on the pins %0d cycles after the subject's", target), offset);
        launches++;
        lead += target - offset;
        if (offset == target)
          break;
      end
      if (offset != target)
        missed = {missed, $sformatf(" %0d", target)};
      refetched[target] = late_requests > 1;
    end
    if (missed != "")
      fail({"late answer: the member's BSYNC could not be put on the pins at offsets", missed});
    late_refetched(refetched, "release sweep", outcome);
    $display("late answer, release sweep: member's BSYNC on the pins %0d to %0d cycles after the subject's, op after the BSYNC answered %0d cycles late and %s, %0d launches",
             first, last, LATE_WAIT, outcome, launches);
  endtask

  task automatic late_answer_sweep(input int first, input int last);
    bit refetched [int];
    int offset;
    string outcome;
    axi_write(TBAR_MEMBERS + 12'h30, 32'h04000000);
    axi_write(TBAR_MEMBERS + 12'h34, 32'h0);
    for (int answer_cycles = first; answer_cycles <= last; answer_cycles++) begin
      late_launch(26, -1, 6, LATE_ANSWER_PC + LATE_STRIDE * (answer_cycles - first), answer_cycles, 0,
                  $sformatf("late answer, op after the BSYNC answered %0d cycles late", answer_cycles), offset);
      refetched[answer_cycles] = late_requests > 1;
    end
    late_refetched(refetched, "answer sweep", outcome);
    $display("late answer, answer sweep: op after the BSYNC of slice 3 warp 2 answered %0d to %0d cycles late and %s", first,
             last, outcome);
  endtask

  task automatic late_answer();
    clear_program();
    late_release_sweep(0, 55);
    late_answer_sweep(19, 35);
  endtask

  // A recheck that must release nothing. Warp 3 of every slice sets convergence barrier 7 with all
  // 32 lanes. Lanes 0 to 7 (group A) wait at it and park, lanes 8 to 15 exit, and lanes 16 to 31
  // (group B) are held by the decode model on their own path, so the exit's recheck of barrier 7
  // finds B neither arrived nor exited. B then stores its TID at the word of the lane 16 below it
  // and waits at barrier 7, which releases A and B together. A loads the word that its partner in
  // B stored and stores it again, so a release of A before B arrives shows in memory. The lowest-PC
  // rule runs A's wait before the exit, and the exit before B's held ops.
  localparam int RECHECK_PC = 'h900;
  localparam int RECHECK_REGION = 26;
  localparam int RECHECK_HOLD = 200;

  task automatic recheck_without_release();
    bit finished;
    logic [63:0] seen;
    longint launched;
    int first_exit;
    int last_exit;
    clear_program();
    place(RECHECK_PC, OP_TID, 1, 0, 0, 0, 0);
    place(RECHECK_PC + 1, OP_MOVI, 2, 0, 0, 0, 'h18);
    place(RECHECK_PC + 2, OP_AND, 5, 1, 2, 0, 0);
    place(RECHECK_PC + 3, OP_MOVI, 6, 0, 0, 0, 'h10);
    place(RECHECK_PC + 4, OP_AND, 7, 1, 6, 0, 0);
    place(RECHECK_PC + 5, OP_ADDI, 10, 1, 0, 0, 2048 * RECHECK_REGION);
    place(RECHECK_PC + 6, OP_BSET, 0, 0, 0, 0, 7);
    place(RECHECK_PC + 7, OP_BNZ, 0, 5, 0, 0, RECHECK_PC + 16);
    place(RECHECK_PC + 8, OP_BWAIT, 0, 0, 0, 0, 7);
    place(RECHECK_PC + 9, OP_LD, 11, 10, 0, 0, 0);
    place(RECHECK_PC + 10, OP_ADDI, 12, 10, 0, 0, 2048);
    place(RECHECK_PC + 11, OP_ST, 0, 12, 11, 0, 0);
    place(RECHECK_PC + 12, OP_EXIT, 0, 0, 0, 0, 0);
    place(RECHECK_PC + 16, OP_BNZ, 0, 7, 0, 0, RECHECK_PC + 32);
    place(RECHECK_PC + 17, OP_EXIT, 0, 0, 0, 0, 0);
    place(RECHECK_PC + 32, OP_ADDI, 13, 10, 0, 0, -16);
    place(RECHECK_PC + 33, OP_ST, 0, 13, 1, 0, 0);
    place(RECHECK_PC + 34, OP_BNZ, 0, 7, 0, 0, RECHECK_PC + 8);
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 32; t++)
        for (int r = 0; r < 2; r++)
          u_load_store.memory[2048 * (RECHECK_REGION + r) + 256 * s + 96 + t] =
            untouched(2048 * (RECHECK_REGION + r) + 256 * s + 96 + t);
    u_decode.hold_slices = 8'hff;
    u_decode.hold_pc = RECHECK_PC + 32;
    u_decode.hold_pc_end = RECHECK_PC + 35;
    watch_pc = RECHECK_PC + 17;
    axi_write(LAUNCH_PC, RECHECK_PC);
    axi_write(LAUNCH, 32'hff08);
    launched = u_axi.write_cycle;
    while (cycle < launched + RECHECK_HOLD)
      @(posedge core_clk);
    u_decode.hold_slices = 8'h00;
    watch_pc = 32'hffffffff;

    // the exit's recheck of one barrier ends a few cycles after the EXIT issues, so the EXIT must
    // be on the pins well before group B is let go, or the case does not test what it is for
    first_exit = RECHECK_HOLD;
    last_exit = 0;
    for (int s = 0; s < 8; s++) begin
      if (watch_delivery[8 * s + 3] < launched || watch_delivery[8 * s + 3] > launched + RECHECK_HOLD - 60)
        fail($sformatf("recheck without release: slice %0d warp 3's EXIT of lanes 8 to 15 was not on the pins between the LAUNCH and 60 cycles before group B was let go",
                       s));
      first_exit = int'(watch_delivery[8 * s + 3] - launched) < first_exit ? int'(watch_delivery[8 * s + 3] - launched) : first_exit;
      last_exit = int'(watch_delivery[8 * s + 3] - launched) > last_exit ? int'(watch_delivery[8 * s + 3] - launched) : last_exit;
    end
    wait_warps_done(64'h0808080808080808, 1000, finished, seen);
    if (!finished)
      fail($sformatf("recheck without release: DONE reads %h 1000 cycles after group B was let go", seen));
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 32; t++) begin
        int tid;
        int address;
        logic [31:0] expected;
        tid = 256 * s + 96 + t;
        address = 2048 * (RECHECK_REGION + 1) + tid;
        if (t < 8)
          expected = 32'(tid + 16);
        else if (t < 16)
          expected = untouched(address);
        else
          expected = untouched(2048 * RECHECK_REGION + tid);
        if (u_load_store.memory[address] !== expected)
          fail($sformatf("recheck without release: slice %0d warp 3 thread %0d stored %h after barrier 7, expected %h", s, t,
                         u_load_store.memory[address], expected));
        address = 2048 * RECHECK_REGION + tid;
        expected = t < 16 ? 32'(tid + 16) : untouched(address);
        if (u_load_store.memory[address] !== expected)
          fail($sformatf("recheck without release: slice %0d warp 3 thread %0d's partner word reads %h, expected %h", s, t,
                         u_load_store.memory[address], expected));
      end
    end
    $display("recheck without release: warp 3 of every slice, EXIT of lanes 8 to 15 on the pins %0d to %0d cycles after the LAUNCH, group B let go at %0d",
             first_exit, last_exit, RECHECK_HOLD);
  endtask

  // write queues filled with read-modify-writes by four warps of a slice at once, then the banks case
  task automatic test_banks();
    case_name = "pressure";
    read_case();
    reset_both();
    run_program("banks, pressure");
    case_name = "banks";
    read_case();
    run_program("banks");
    write_after_write();
  endtask

  // Warp 1 of every slice runs lanes 0 to 7 alone, so each op is one quarter-warp. A MATH op that
  // writes r5 waits for r3, and the MOVI of 7 to r5 behind it is at its head while the MATH is
  // still in the issue register, before the scoreboard counts its row. The MOVI must wait for the
  // MATH's row, so r5 ends as 7. The store that shows r5 waits for two more MATH results, which
  // the math pipe returns after the first one.
  localparam int ORDER_PC = 'h600;
  localparam int ORDER_REGION = 30;

  task automatic write_after_write();
    bit finished;
    logic [63:0] seen;
    clear_program();
    place(ORDER_PC, OP_TID, 1, 0, 0, 0, 0);
    place(ORDER_PC + 1, OP_MOVI, 2, 0, 0, 0, 'h18);
    place(ORDER_PC + 2, OP_AND, 6, 1, 2, 0, 0);
    place(ORDER_PC + 3, OP_BNZ, 0, 6, 0, 0, ORDER_PC + 15);
    place(ORDER_PC + 4, OP_MATH | 6'd5, 3, 1, 1, 1, 0);
    place(ORDER_PC + 5, OP_MATH | 6'd0, 5, 3, 1, 1, 0);
    place(ORDER_PC + 6, OP_MOVI, 5, 0, 0, 0, 7);
    place(ORDER_PC + 7, OP_MATH | 6'd5, 12, 1, 1, 1, 0);
    place(ORDER_PC + 8, OP_MATH | 6'd5, 13, 12, 12, 12, 0);
    place(ORDER_PC + 9, OP_MOVI, 14, 0, 0, 0, 0);
    place(ORDER_PC + 10, OP_AND, 15, 13, 14, 0, 0);
    place(ORDER_PC + 11, OP_ADD, 16, 15, 1, 0, 0);
    place(ORDER_PC + 12, OP_ADDI, 9, 16, 0, 0, 2048 * ORDER_REGION);
    place(ORDER_PC + 13, OP_ST, 0, 9, 5, 0, 0);
    place(ORDER_PC + 14, OP_EXIT, 0, 0, 0, 0, 0);
    place(ORDER_PC + 15, OP_EXIT, 0, 0, 0, 0, 0);
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 32; t++)
        u_load_store.memory[2048 * ORDER_REGION + 256 * s + 32 + t] = untouched(2048 * ORDER_REGION + 256 * s + 32 + t);
    axi_write(LAUNCH_PC, ORDER_PC);
    axi_write(LAUNCH, 32'hff02);
    wait_warps_done(64'h0202020202020202, 2000, finished, seen);
    if (!finished)
      fail($sformatf("banks, write after write: DONE reads %h 2000 cycles after the LAUNCH", seen));
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 32; t++) begin
        int address;
        logic [31:0] expected;
        address = 2048 * ORDER_REGION + 256 * s + 32 + t;
        expected = t < 8 ? 32'd7 : untouched(address);
        if (u_load_store.memory[address] !== expected)
          fail($sformatf("banks, write after write: slice %0d warp 1 thread %0d stored r5 = %h, expected %h", s, t,
                         u_load_store.memory[address], expected));
      end
    end
  endtask

  task automatic test_loads();
    test_program();
    $display("loads: %0d rows returned, port stalled for %0d cycles", u_load_store.rows_returned, u_load_store.stalled_cycles);
    if (u_load_store.stalled_cycles == 0 || u_load_store.loads == 0)
      fail("loads: no load met a stalled port");
  endtask

  // the EXIT at 30 of case exit_recheck rechecks all 16 barriers for about 34 cycles and releases
  // barrier 15 last. A LAUNCH of the exiting warp lands inside that recheck, and the warp runs the
  // whole program again without the release.
  task automatic relaunch_in_recheck();
    longint start;
    int chosen;
    if (u_decode.program_words[EXIT_RECHECK_LAUNCH_PC][55:50] != 6'h13)
      fail("relaunch: case exit_recheck has no EXIT at the launch pc");
    if (config_words[1] != 32'hff25)
      fail("relaunch: case exit_recheck does not launch warps 0, 2 and 5 of every slice");
    configure();

    // warps 2 and 5 are launched again and again while warp 0 of their slice sets its first 15
    // barriers, so that launches meet another warp's barrier steps
    axi_write(LAUNCH, 32'hff01);
    launch_cycle = u_axi.write_cycle;
    wait_cycles(50);
    for (int k = 0; k < 10; k++) begin
      axi_write(LAUNCH, k % 2 == 0 ? 32'hff04 : 32'hff20);
      wait_cycles(k % 3);
    end
    watch_pc = EXIT_RECHECK_LAUNCH_PC;
    for (int k = 0; k < 4; k++) begin
      start = cycle;
      chosen = -1;
      while (chosen < 0) begin
        @(posedge core_clk);
        for (int w = 0; w < 64; w++)
          if (watch_delivery[w] >= start)
            chosen = w;
        if (cycle > start + 4000)
          fail($sformatf("relaunch: no EXIT at %0d on the pins for launch %0d", EXIT_RECHECK_LAUNCH_PC, k));
      end
      wait_cycles(10 + 4 * k);
      axi_write(LAUNCH, {16'h0, 8'(1 << (chosen / 8)), 8'(1 << (chosen % 8))});
      $display("relaunch: slice %0d warp %0d launched again %0d cycles after its EXIT was on the pins", chosen / 8,
               chosen % 8, u_axi.write_cycle - watch_delivery[chosen]);
    end
    watch_pc = 32'hffffffff;
    wait_done();
    drain("relaunch, exit_recheck");
    expect_register(DONE0, 32'hffffffff, "relaunch, exit_recheck");
    expect_register(DONE1, 32'hffffffff, "relaunch, exit_recheck");
    expect_register(ERROR, 32'h0, "relaunch, exit_recheck");
    check_memory("relaunch, exit_recheck");
  endtask

  // Warp w of slices 3 and 5 sets convergence barrier 1, and lanes 0 to 15 wait at it while
  // lanes 16 to 31 have not arrived, so the wait parks them. The decode model holds that BWAIT
  // until a set cycle after the first LAUNCH, and a second LAUNCH of the warp follows at a fixed
  // cycle, so that it lands while the wait is decided (offsets -2 to 0 today) or in the cycle in
  // which the BWAIT's last PC row is written (offset 3). The warp must then run the program again
  // from its start and finish.
  localparam int WAIT_PC = 'h700;
  localparam int WAIT_RELAUNCH = 90;

  task automatic wait_program();
    clear_program();
    place(WAIT_PC, OP_TID, 1, 0, 0, 0, 0);
    place(WAIT_PC + 1, OP_MOVI, 2, 0, 0, 0, 16);
    place(WAIT_PC + 2, OP_AND, 6, 1, 2, 0, 0);
    place(WAIT_PC + 3, OP_BSET, 0, 0, 0, 0, 1);
    place(WAIT_PC + 4, OP_BNZ, 0, 6, 0, 0, WAIT_PC + 7);
    place(WAIT_PC + 5, OP_BWAIT, 0, 0, 0, 0, 1);
    place(WAIT_PC + 6, OP_EXIT, 0, 0, 0, 0, 0);
    place(WAIT_PC + 7, OP_BWAIT, 0, 0, 0, 0, 1);
    place(WAIT_PC + 8, OP_EXIT, 0, 0, 0, 0, 0);
  endtask

  longint wait_release;
  longint wait_delivery;

  // Returns the cycle of the second LAUNCH less that of the held BWAIT on the pins. The hold can
  // end after the second LAUNCH, so its end and the BWAIT's delivery are watched beside it.
  task automatic wait_launch(input int w, input int hold, output int offset);
    longint first;
    bit finished;
    logic [63:0] seen;
    logic [63:0] warps;
    u_decode.hold_slices = 8'h28;
    u_decode.hold_pc = WAIT_PC + 5;
    u_decode.hold_pc_end = WAIT_PC + 6;
    axi_write(LAUNCH, {16'h0, 8'h28, 8'(1 << w)});
    first = u_axi.write_cycle;
    wait_release = first + hold;
    wait_delivery = -1;
    fork
      begin
        while (cycle < wait_release)
          @(posedge core_clk);
        u_decode.hold_slices = 8'h00;
        while (watch_delivery[40 + w] < wait_release && cycle < wait_release + 20)
          @(posedge core_clk);
        wait_delivery = watch_delivery[40 + w];
      end
    join_none
    while (cycle < first + WAIT_RELAUNCH)
      @(posedge core_clk);
    axi_write(LAUNCH, {16'h0, 8'h28, 8'(1 << w)});
    while (wait_delivery < 0)
      @(posedge core_clk);
    offset = wait_delivery < wait_release ? -1000 : int'(u_axi.write_cycle - wait_delivery);
    warps = 64'h0;
    warps[24 + w] = 1'b1;
    warps[40 + w] = 1'b1;
    wait_warps_done(warps, 600, finished, seen);
    if (!finished)
      fail($sformatf("relaunch in a wait: warp %0d of slices 3 and 5 launched again %0d cycles after its BWAIT was on the pins, DONE reads %h 600 cycles later",
                     w, offset, seen));
  endtask

  // The lead is set from the launch before, as in the release sweep.
  task automatic relaunch_in_wait();
    int targets [$];
    int lead;
    int offset;
    int launches;
    string missed;
    wait_program();
    watch_pc = WAIT_PC + 5;
    axi_write(LAUNCH_PC, WAIT_PC);
    lead = -3;
    launches = 0;
    missed = "";
    for (int w = 0; w < 8; w++) begin
      targets = w == 0 ? '{-2, -1, 0, 3} : '{3};
      foreach (targets[i]) begin
        for (int attempt = 0; attempt < 3; attempt++) begin
          wait_launch(w, WAIT_RELAUNCH - targets[i] - lead, offset);
          launches++;
          if (offset == targets[i])
            break;
          lead += targets[i] - offset;
        end
        if (offset != targets[i])
          missed = {missed, $sformatf(" %0d (warp %0d)", targets[i], w)};
      end
    end
    watch_pc = 32'hffffffff;
    if (missed != "")
      fail({"relaunch in a wait: the second LAUNCH could not be put at offsets", missed});
    $display("relaunch in a wait: %0d launches of slices 3 and 5, every warp finished", launches);
  endtask

  // a warp launched while other warps of its slice run barrier steps, warps launched again
  // while they spin in a prologue that sends nothing to the math pipe, and a program at high PCs
  task automatic test_relaunch();
    longint launched [64];
    int relaunched;
    case_name = "exit_recheck";
    read_case();
    reset_both();
    relaunch_in_recheck();

    case_name = "alu";
    read_case();
    configure();
    for (int w = 0; w < 64; w++)
      launched[w] = -1;
    if (config_words[1] != 32'hffff)
      fail("relaunch: case alu does not launch every warp");
    axi_write(LAUNCH, 32'hff0f);
    launch_cycle = u_axi.write_cycle;
    for (int w = 0; w < 64; w++)
      if (w % 8 < 4)
        launched[w] = u_axi.write_cycle;
    wait_cycles(11);
    axi_write(LAUNCH, 32'hfff0);
    for (int w = 0; w < 64; w++)
      if (w % 8 >= 4)
        launched[w] = u_axi.write_cycle;

    relaunched = 0;
    for (int k = 0; k < 24; k++) begin
      logic [7:0] slices;
      wait_cycles(2 + (5 * k) % 13);
      slices = 8'h0;
      for (int s = 0; s < 8; s++)
        if (warp_math_pipe_op[8 * s + k % 8] < launched[8 * s + k % 8])
          slices[s] = 1'b1;
      if (slices != 8'h0) begin
        axi_write(LAUNCH, {16'h0, slices, 8'(1 << (k % 8))});
        for (int s = 0; s < 8; s++) begin
          if (slices[s]) begin
            launched[8 * s + k % 8] = u_axi.write_cycle;
            relaunched++;
          end
        end
      end
    end
    $display("relaunch: %0d warps launched again inside their prologue", relaunched);
    if (relaunched < 128)
      fail($sformatf("relaunch: only %0d warps were launched again inside their prologue, 128 wanted", relaunched));
    wait_done();
    drain("relaunch");
    expect_register(DONE0, 32'hffffffff, "relaunch");
    expect_register(DONE1, 32'hffffffff, "relaunch");
    expect_register(ERROR, 32'h0, "relaunch");
    check_memory("relaunch");

    // a program that runs across 0x0800_0000
    case_name = "high_pc";
    read_case();
    if (config_words[0] < 32'h00800000)
      fail("relaunch: case high_pc does not start above 2^23");
    run_program("relaunch, high_pc");
    relaunch_in_wait();
  endtask

  task automatic test_credits();
    longint starved;
    longint withheld;
    test_program();
    starved = 0;
    withheld = 0;
    starved += gen_slice[0].u_math_pipe.starved_cycles + gen_slice[1].u_math_pipe.starved_cycles;
    starved += gen_slice[2].u_math_pipe.starved_cycles + gen_slice[3].u_math_pipe.starved_cycles;
    starved += gen_slice[4].u_math_pipe.starved_cycles + gen_slice[5].u_math_pipe.starved_cycles;
    starved += gen_slice[6].u_math_pipe.starved_cycles + gen_slice[7].u_math_pipe.starved_cycles;
    withheld += gen_slice[0].u_math_pipe.withheld_cycles + gen_slice[1].u_math_pipe.withheld_cycles;
    withheld += gen_slice[2].u_math_pipe.withheld_cycles + gen_slice[3].u_math_pipe.withheld_cycles;
    withheld += gen_slice[4].u_math_pipe.withheld_cycles + gen_slice[5].u_math_pipe.withheld_cycles;
    withheld += gen_slice[6].u_math_pipe.withheld_cycles + gen_slice[7].u_math_pipe.withheld_cycles;
    $display("credits: %0d slice cycles without an op credit, %0d with results withheld, %0d fetch stalls across a branch",
             starved, withheld, u_decode.branch_stalls);
    if (starved == 0 || withheld == 0 || u_decode.branch_stalls == 0)
      fail("credits: the run put no back-pressure on one of the links");
  endtask

  bit reads_done;

  task automatic test_core_reset();
    longint start;
    read_case();
    reset_both();
    configure();

    // a barrier that the program never names holds a pattern through the reset
    if (config_words[32] != 32'h0 || config_words[33] != 32'h0)
      fail({"core_reset: case ", case_name, " uses thread-block barrier 15"});
    axi_write(TBAR_MEMBERS + 12'h78, 32'h5aa5c33c);
    axi_write(TBAR_MEMBERS + 12'h7c, 32'h0ff0f00f);
    launch();

    // results, loads and fetches outstanding
    start = cycle;
    while (!(math_pipes_busy() && u_load_store.outstanding() > 0 && u_decode.pending.size() > 0)) begin
      if (cycle > start + 5000)
        fail("core_reset: traffic never had results, loads and fetches outstanding at once");
      @(posedge core_clk);
    end
    $display("core_reset: core_rst_n asserted in cycle %0d, %0d loads and %0d fetches outstanding", cycle,
             u_load_store.outstanding(), u_decode.pending.size());
    u_clock_reset.assert_core();
    reload_memory();
    wait_cycles(2);
    expect_register(DONE0, 32'hffffffff, "core_reset, DONE0 during the reset");
    expect_register(DONE1, 32'hffffffff, "core_reset, DONE1 during the reset");
    wait_cycles(20);
    u_clock_reset.release_core();
    reads_done = 1'b0;
    fork
      begin
        expect_register(DONE0, 32'hffffffff, "core_reset, DONE0 read as the reset ends");
        expect_register(DONE1, 32'hffffffff, "core_reset, DONE1 read as the reset ends");
        reads_done = 1'b1;
      end
    join_none

    // nothing is owed to the block after the reset, so its first live cycle must show every port free
    start = cycle;
    do begin
      @(posedge core_clk);
      #0.1;
      if (cycle > start + 400)
        fail("core_reset: inst ready did not rise within 400 cycles");
    end while (!(inst_ready[0] && inst_ready[1]));
    $display("core_reset: core_rst_n released in cycle %0d, block out of reset in cycle %0d", start, cycle);
    if (!math_pipes_idle() || !neighbors_idle())
      fail("core_reset: a neighbor still holds traffic from before the reset");
    while (!reads_done)
      @(posedge core_clk);

    // configuration kept through the core reset
    expect_register(LAUNCH_PC, config_words[0], "core_reset");
    for (int b = 0; b < 15; b++) begin
      expect_register(TBAR_MEMBERS + 12'(8 * b), config_words[2 + 2 * b], "core_reset");
      expect_register(TBAR_MEMBERS + 12'(8 * b + 4), config_words[3 + 2 * b], "core_reset");
    end
    expect_register(TBAR_MEMBERS + 12'h78, 32'h5aa5c33c, "core_reset");
    expect_register(TBAR_MEMBERS + 12'h7c, 32'h0ff0f00f, "core_reset");
    expect_register(DONE0, 32'hffffffff, "core_reset");
    expect_register(DONE1, 32'hffffffff, "core_reset");
    if (!ld_ready[0] || !ld_ready[1])
      fail("core_reset: an east port is not ready after the reset");

    launch();
    wait_done();
    drain("core_reset");
    expect_register(ERROR, 32'h0, "core_reset");
    check_memory("core_reset");

    // DONE read at each offset from the end of a core reset, with both cfg_clk phases
    for (int offset = 0; offset < 12; offset++) begin
      for (int word = 0; word < 2; word++) begin
        u_clock_reset.assert_core();
        wait_cycles(16 + (offset + word) % 2);
        u_clock_reset.release_core();
        wait_cycles(offset);
        expect_register(word == 0 ? DONE0 : DONE1, 32'hffffffff,
                        $sformatf("core_reset, DONE%0d read %0d cycles after the reset ends", word, offset));
      end
    end
    wait_live("the last core reset");
    test_launch_in_core_reset();
  endtask

  // A LAUNCH of slice 2 warps 0 and 7 written a few cycles into a core reset alone must either
  // be held without a response until the core side is out of reset, and its warps then run, or
  // be refused with SLVERR, and nothing starts.
  localparam logic [31:0] RESET_LAUNCH_PC = 32'h900;
  localparam int RESET_REGION = 28;

  logic [1:0] reset_launch_response;
  longint reset_launch_answered;

  // The reset starts on a cfg_clk edge or one cycle after it, and the master offers the write
  // on the falling edge after its next cfg_clk edge, so the write comes the given number of
  // cycles into the reset.
  task automatic launch_in_core_reset(input int offset);
    longint reset_start;
    longint reset_end;
    longint start;
    logic [31:0] done;
    string what;
    for (int n = 0; n < 64; n++)
      u_load_store.memory[2048 * RESET_REGION + 512 + 224 * (n / 32) + n % 32] =
          untouched(2048 * RESET_REGION + 512 + 224 * (n / 32) + n % 32);
    do
      @(posedge core_clk);
    while (!axi_phase);
    wait_cycles(offset % 2);
    u_clock_reset.assert_core();
    reset_start = cycle;
    wait_cycles(offset - 2 + offset % 2);
    reset_launch_answered = -1;
    fork
      begin
        u_axi.write(LAUNCH, 32'h0481, 4'hf, reset_launch_response);
        reset_launch_answered = cycle;
      end
    join_none
    while (!axi_wvalid)
      @(posedge core_clk);
    what = $sformatf("core_reset, LAUNCH written %0d cycles into a core reset alone", cycle - reset_start);
    wait_cycles(20);
    u_clock_reset.release_core();
    reset_end = cycle;
    while (reset_launch_answered < 0) begin
      if (cycle > reset_end + 400)
        fail({what, ": no write response 400 cycles after the reset ended"});
      @(posedge core_clk);
    end
    wait_live("the core reset with a LAUNCH written in it");

    if (reset_launch_response == 2'b10) begin
      wait_cycles(300);
      if (last_fetch[16] >= reset_start || last_fetch[23] >= reset_start)
        fail({what, ": answered SLVERR, but slice 2 warp 0 or 7 fetched"});
      expect_register(DONE0, 32'hffffffff, {what, ", answered SLVERR"});
      $display("%s: refused with SLVERR", what);
    end else if (reset_launch_response == 2'b00) begin
      if (reset_launch_answered <= reset_end)
        fail($sformatf("%s: answered OKAY %0d cycles after the write, while core_rst_n was still low", what,
                       reset_launch_answered - u_axi.write_cycle));
      start = cycle;
      while (last_fetch[16] < reset_end || last_fetch[23] < reset_end) begin
        if (cycle > start + 400)
          fail({what, ": answered OKAY after the reset, but slice 2 warp 0 or 7 never fetched"});
        @(posedge core_clk);
      end
      done = 32'h0;
      while (done != 32'hffffffff) begin
        if (cycle > start + 2000)
          fail($sformatf("%s: DONE0 reads %h 2000 cycles after the response", what, done));
        axi_read(DONE0, done);
      end
      $display("%s: answered OKAY %0d cycles after core_rst_n rose, and the warps ran", what,
               reset_launch_answered - reset_end);
    end else begin
      fail($sformatf("%s: answered %b", what, reset_launch_response));
    end

    for (int n = 0; n < 64; n++) begin
      int address;
      logic [31:0] expected;
      address = 2048 * RESET_REGION + 512 + 224 * (n / 32) + n % 32;
      expected = reset_launch_response == 2'b00 ? 32'(address - 2048 * RESET_REGION) : untouched(address);
      if (u_load_store.memory[address] !== expected)
        fail($sformatf("%s: word %0d is %h, expected %h", what, address, u_load_store.memory[address], expected));
    end
  endtask

  task automatic test_launch_in_core_reset();
    clear_program();
    place(RESET_LAUNCH_PC, OP_TID, 1, 0, 0, 0, 0);
    place(RESET_LAUNCH_PC + 1, OP_ADDI, 9, 1, 0, 0, 2048 * RESET_REGION);
    place(RESET_LAUNCH_PC + 2, OP_ST, 0, 9, 1, 0, 0);
    place(RESET_LAUNCH_PC + 3, OP_EXIT, 0, 0, 0, 0, 0);
    axi_write(LAUNCH_PC, RESET_LAUNCH_PC);
    for (int offset = 6; offset <= 10; offset++)
      launch_in_core_reset(offset);
  endtask

  // any fetch or op for slices 0 to 4 since the given cycle
  function automatic bit front_slices_active(input longint since);
    for (int w = 0; w < 40; w++)
      if (last_fetch[w] >= since || last_delivery[w] >= since)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_cfg_reset();
    longint start;
    longint quiet_start;
    longint hold_release;
    logic [31:0] barrier_pc;
    logic [11:0] members;
    int value;
    value = 0;
    void'($value$plusargs("barrier=%d", value));
    barrier_id = 4'(value);
    members = TBAR_MEMBERS + 12'(8 * value);
    read_case();
    if (config_words[2 + 2 * value] != 32'hffffffff || config_words[3 + 2 * value] != 32'hffffffff)
      fail($sformatf("cfg_reset: case %s does not make every warp a member of barrier %0d", case_name, value));
    barrier_pc = 32'hffffffff;
    for (int pc = 4095; pc >= 0; pc--)
      if (u_decode.program_words[pc][55:50] == 6'h16 && u_decode.program_words[pc][3:0] == barrier_id)
        barrier_pc = 32'(pc);
    if (barrier_pc == 32'hffffffff)
      fail($sformatf("cfg_reset: case %s has no BSYNC %0d", case_name, value));
    reset_both();
    configure();

    // slices 5 to 7 get no op at or past the barrier until the cfg reset is over
    u_decode.hold_slices = 8'he0;
    u_decode.hold_pc = barrier_pc;
    launch();
    start = cycle;
    wait_cycles(300);
    while (front_slices_active(cycle - 300)) begin
      if (cycle > start + 20000)
        fail("cfg_reset: slices 0 to 4 never came to rest at the barrier");
      @(posedge core_clk);
    end
    quiet_start = cycle;
    $display("cfg_reset: slices 0 to 4 at rest on barrier %0d from cycle %0d", value, quiet_start);

    u_clock_reset.assert_cfg();
    wait_cycles(20);
    u_clock_reset.release_cfg();
    expect_register(members, 32'hffffffff, "cfg_reset, first read after the cfg reset");
    expect_register(members + 12'h4, 32'hffffffff, "cfg_reset");
    wait_cycles(100);
    if (front_slices_active(quiet_start))
      fail("cfg_reset: slices 0 to 4 woke before slices 5 to 7 reached the barrier");

    // the release must follow the last arrivals
    hold_release = cycle;
    u_decode.hold_slices = 8'h00;
    while (!front_slices_active(quiet_start)) begin
      if (cycle > hold_release + 20000)
        fail("cfg_reset: no release after the last warps reached the barrier");
      @(posedge core_clk);
    end
    for (int w = 40; w < 64; w++)
      if (barrier_delivery[w] < hold_release)
        fail($sformatf("cfg_reset: slices 0 to 4 woke in cycle %0d before slice %0d warp %0d had its BSYNC", cycle, w / 8,
                       w % 8));
    $display("cfg_reset: hold released in cycle %0d, slices 0 to 4 woke in cycle %0d", hold_release, cycle);
    wait_done();
    drain("cfg_reset");
    expect_register(ERROR, 32'h0, "cfg_reset");
    check_memory("cfg_reset");

    // a write during a core reset alone is kept
    u_clock_reset.assert_core();
    wait_cycles(4);
    axi_write(LAUNCH_PC, 32'h00000abc);
    axi_write(TBAR_MEMBERS + 12'h28, 32'h5a5a0f0f);
    expect_register(LAUNCH_PC, 32'h00000abc, "cfg_reset, read during a core reset");
    expect_register(TBAR_MEMBERS + 12'h28, 32'h5a5a0f0f, "cfg_reset, read during a core reset");
    expect_register(DONE0, 32'hffffffff, "cfg_reset, DONE0 during a core reset");
    expect_register(DONE1, 32'hffffffff, "cfg_reset, DONE1 during a core reset");
    wait_cycles(20);
    u_clock_reset.release_core();
    wait_live("a core reset");
    expect_register(LAUNCH_PC, 32'h00000abc, "cfg_reset, read after a core reset");
    expect_register(TBAR_MEMBERS + 12'h28, 32'h5a5a0f0f, "cfg_reset, read after a core reset");
  endtask

  task automatic expect_response(input bit do_write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input logic [1:0] response, input string what);
    logic [1:0] seen;
    logic [31:0] value;
    if (do_write) begin
      u_axi.write(address, data, strobe, seen);
    end else begin
      u_axi.read(address, value, seen);
      if (seen == 2'b10 && value != 32'h0)
        fail($sformatf("axi: read of unmapped %h returned %h, expected 0", address, value));
    end
    if (seen != response)
      fail($sformatf("axi: %s of %h answered %b, expected %b", what, address, seen, response));
  endtask

  task automatic test_axi();
    logic [31:0] patterns [34];
    logic [11:0] writable [34];
    logic [11:0] unmapped [12];
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    reset_both();

    // the writes below go around axi_write, so configure() must write every word afterwards
    config_known = 1'b0;

    // reset values
    expect_register(CTRL, 32'h0, "axi reset value");
    expect_register(STATUS, 32'h0, "axi reset value");
    expect_register(LAUNCH_PC, 32'h0, "axi reset value");
    expect_register(LAUNCH, 32'h0, "axi reset value");
    expect_register(DONE0, 32'hffffffff, "axi reset value");
    expect_register(DONE1, 32'hffffffff, "axi reset value");
    expect_register(ERROR, 32'h0, "axi reset value");
    for (int b = 0; b < 32; b++)
      expect_register(TBAR_MEMBERS + 12'(4 * b), 32'h0, "axi reset value");
    expect_register(BIST_FAIL0, 32'h0, "axi reset value");
    expect_register(BIST_FAIL1, 32'h0, "axi reset value");
    expect_register(BIST_FAIL2, 32'h0, "axi reset value");

    // every writable register holds its own pattern
    writable[0] = LAUNCH_PC;
    for (int b = 0; b < 32; b++)
      writable[1 + b] = TBAR_MEMBERS + 12'(4 * b);
    writable[33] = LAUNCH_PC;
    for (int i = 0; i < 33; i++) begin
      patterns[i] = {$urandom()} ^ 32'(i * 32'h01010101);
      axi_write(writable[i], patterns[i]);
    end
    for (int i = 0; i < 33; i++)
      expect_register(writable[i], patterns[i], "axi pattern");

    // byte strobes
    axi_write(LAUNCH_PC, 32'hffffffff);
    for (int lane = 0; lane < 4; lane++) begin
      u_axi.write(LAUNCH_PC, 32'h0, 4'(1 << lane), write_response);
      if (write_response != 2'b00)
        fail("axi: strobed write not OKAY");
    end
    expect_register(LAUNCH_PC, 32'h0, "axi wstrb, one byte at a time");
    u_axi.write(TBAR_MEMBERS + 12'h44, 32'h12345678, 4'b0101, write_response);
    patterns[18] = {patterns[18][31:24], 8'h34, patterns[18][15:8], 8'h78};
    expect_register(TBAR_MEMBERS + 12'h44, patterns[18], "axi wstrb 0101");
    u_axi.write(TBAR_MEMBERS + 12'h44, 32'hcafef00d, 4'b0000, write_response);
    expect_register(TBAR_MEMBERS + 12'h44, patterns[18], "axi wstrb 0000");

    // read-only registers ignore writes
    expect_response(1'b1, STATUS, 32'hffffffff, 4'hf, 2'b00, "write");
    expect_response(1'b1, DONE0, 32'h0, 4'hf, 2'b00, "write");
    expect_response(1'b1, DONE1, 32'h0, 4'hf, 2'b00, "write");
    expect_response(1'b1, ERROR, 32'hffffffff, 4'hf, 2'b00, "write");
    expect_response(1'b1, BIST_FAIL0, 32'hffffffff, 4'hf, 2'b00, "write");
    expect_response(1'b1, BIST_FAIL1, 32'hffffffff, 4'hf, 2'b00, "write");
    expect_response(1'b1, BIST_FAIL2, 32'hffffffff, 4'hf, 2'b00, "write");
    expect_register(STATUS, 32'h0, "axi write to STATUS");
    expect_register(DONE0, 32'hffffffff, "axi write to DONE0");
    expect_register(DONE1, 32'hffffffff, "axi write to DONE1");
    expect_register(ERROR, 32'h0, "axi write to ERROR");
    expect_register(BIST_FAIL0, 32'h0, "axi write to BIST_FAIL0");
    expect_register(BIST_FAIL1, 32'h0, "axi write to BIST_FAIL1");
    expect_register(BIST_FAIL2, 32'h0, "axi write to BIST_FAIL2");

    // BIST_START is ignored while the slices are not held, and reads 0
    axi_write(CTRL, 32'h2);
    wait_cycles(40);
    expect_register(CTRL, 32'h0, "axi BIST_START while not held");
    expect_register(STATUS, 32'h0, "axi BIST_START while not held");

    // an empty launch changes nothing
    axi_write(LAUNCH, 32'h0);
    wait_cycles(20);
    expect_register(DONE0, 32'hffffffff, "axi empty launch");
    expect_register(LAUNCH, 32'h0, "axi LAUNCH reads 0");

    // HOLD on an idle block
    request_hold();
    expect_register(CTRL, 32'h1, "axi HOLD");
    wait_status(0, 1'b1, 2000, "axi HOLD on an idle block");
    if (inst_ready[0] || inst_ready[1])
      fail("axi: inst ready high while STATUS.HELD reads 1");
    expect_register(DONE0, 32'hffffffff, "axi, DONE0 while held");
    expect_register(DONE1, 32'hffffffff, "axi, DONE1 while held");
    clear_hold("axi");
    wait_status(0, 1'b0, 2000, "axi HOLD cleared");
    wait_inst_ready("HOLD cleared");
    hold_requested = 1'b0;

    // unmapped and misaligned addresses
    unmapped = '{12'h01c, 12'h020, 12'h07c, 12'h10c, 12'h180, 12'h200, 12'h800, 12'hffc, 12'h00a, 12'h083, 12'h101,
                 12'h006};
    foreach (unmapped[i]) begin
      expect_response(1'b0, unmapped[i], 32'h0, 4'h0, 2'b10, "read");
      expect_response(1'b1, unmapped[i], 32'hffffffff, 4'hf, 2'b10, "write");
    end

    // the unmapped words 0x060 to 0x07f share their low five bits with the member words 0x020 to 0x03f,
    // and each is written with the inverse of its member word so that a stray load changes every bit
    for (int word = 'h060; word < 'h080; word++)
      expect_response(1'b1, 12'(4 * word), ~patterns[1 + word - 'h060], 4'hf, 2'b10, "write");
    expect_register(LAUNCH_PC, 32'h0, "axi after unmapped writes");
    for (int b = 0; b < 32; b++)
      expect_register(TBAR_MEMBERS + 12'(4 * b), patterns[1 + b], "axi after unmapped writes");

    // a read in the same cycle as a write to the same register returns the old value
    axi_write(LAUNCH_PC, 32'h11111111);
    u_axi.access(1'b1, LAUNCH_PC, 32'h22222222, 4'hf, 1'b1, LAUNCH_PC, write_response, data, read_response);
    if (write_response != 2'b00 || read_response != 2'b00)
      fail("axi: same-cycle write and read not OKAY");
    if (data != 32'h11111111)
      fail($sformatf("axi: read in the cycle of a write to LAUNCH_PC returned %h, expected the old value 11111111", data));
    expect_register(LAUNCH_PC, 32'h22222222, "axi after the same-cycle write");
    u_axi.access(1'b1, TBAR_MEMBERS + 12'h78, 32'h33333333, 4'hf, 1'b1, TBAR_MEMBERS + 12'h7c, write_response, data,
                 read_response);
    if (data != patterns[32])
      fail($sformatf("axi: read beside a write returned %h, expected %h", data, patterns[32]));
    expect_register(TBAR_MEMBERS + 12'h78, 32'h33333333, "axi after the write beside a read");
    u_axi.access(1'b1, 12'h040, 32'h44444444, 4'hf, 1'b1, LAUNCH_PC, write_response, data, read_response);
    if (write_response != 2'b10 || read_response != 2'b00 || data != 32'h22222222)
      fail("axi: unmapped write beside a read answered wrongly");

    test_bset_error();
    test_scan_clock();
    test_done_after_launch();
  endtask

  // DONE0 read at once after the LAUNCH of slice 1's eight warps must show them running. Lanes 8
  // to 31 exit at once and lanes 0 to 7 run about 200 ops, store their TID and exit.
  localparam logic [31:0] DONE_LAUNCH_PC = 32'h400;
  localparam int DONE_REGION = 29;
  localparam int DONE_NOPS = 194;

  task automatic test_done_after_launch();
    logic [31:0] done;
    longint start;
    clear_program();
    place(DONE_LAUNCH_PC, OP_TID, 1, 0, 0, 0, 0);
    place(DONE_LAUNCH_PC + 1, OP_MOVI, 2, 0, 0, 0, 'h18);
    place(DONE_LAUNCH_PC + 2, OP_AND, 3, 1, 2, 0, 0);
    place(DONE_LAUNCH_PC + 3, OP_BNZ, 0, 3, 0, 0, DONE_LAUNCH_PC + 7 + DONE_NOPS);
    place(DONE_LAUNCH_PC + 4 + DONE_NOPS, OP_ADDI, 9, 1, 0, 0, 2048 * DONE_REGION);
    place(DONE_LAUNCH_PC + 5 + DONE_NOPS, OP_ST, 0, 9, 1, 0, 0);
    place(DONE_LAUNCH_PC + 6 + DONE_NOPS, OP_EXIT, 0, 0, 0, 0, 0);
    place(DONE_LAUNCH_PC + 7 + DONE_NOPS, OP_EXIT, 0, 0, 0, 0, 0);
    for (int tid = 256; tid < 512; tid++)
      u_load_store.memory[2048 * DONE_REGION + tid] = untouched(2048 * DONE_REGION + tid);
    axi_write(LAUNCH_PC, DONE_LAUNCH_PC);
    axi_write(LAUNCH, 32'h02ff);
    start = cycle;
    for (int i = 0; i < 6; i++) begin
      axi_read(DONE0, done);
      if (done[15:8] != 8'h00)
        fail($sformatf("axi: DONE0 read %0d cycles after the LAUNCH of slice 1's eight warps was answered reads %h, expected bits 15:8 clear",
                       u_axi.read_cycle - start, done));
    end
    while (done != 32'hffffffff) begin
      if (cycle > start + 4000)
        fail($sformatf("axi: DONE0 reads %h 4000 cycles after the LAUNCH of slice 1's eight warps", done));
      axi_read(DONE0, done);
    end
    for (int tid = 256; tid < 512; tid++)
      if (u_load_store.memory[2048 * DONE_REGION + tid] !== (tid % 32 < 8 ? 32'(tid) : untouched(2048 * DONE_REGION + tid)))
        fail($sformatf("axi, DONE after LAUNCH: word %0d is %h", 2048 * DONE_REGION + tid,
                       u_load_store.memory[2048 * DONE_REGION + tid]));
    $display("axi: slice 1's eight warps done about %0d cycles after their LAUNCH was answered", cycle - start);
  endtask

  // a BSET over parked threads sets the slice's ERROR bit, and a core reset clears it. What the
  // warp does after the error is not specified, so only the bits are checked.
  task automatic test_bset_error();
    logic [31:0] value;
    longint start;
    case_name = "bset_error";
    read_case();
    configure();

    // Warp 0 is launched last and alone, so that the last launch each slice has seen names the
    // warp that sets and waits in slice 2.
    axi_write(LAUNCH, config_words[1] & 32'hfffffffe);
    launch_cycle = u_axi.write_cycle;
    axi_write(LAUNCH, config_words[1] & 32'hffffff01);
    start = cycle;
    value = 32'h0;
    while (value != config_words[37]) begin
      if (cycle > start + longint'(config_words[34]))
        fail($sformatf("axi: ERROR reads %h after the BSET over parked threads, expected %h", value, config_words[37]));
      axi_read(ERROR, value);
    end
    wait_cycles(200);
    expect_register(ERROR, config_words[37], "axi, ERROR after the BSET over parked threads");
    u_clock_reset.assert_core();
    wait_cycles(20);
    u_clock_reset.release_core();
    wait_live("the core reset after the BSET error");
    expect_register(ERROR, 32'h0, "axi, ERROR after a core reset");
    expect_register(DONE0, 32'hffffffff, "axi, DONE0 after a core reset");
    expect_register(DONE1, 32'hffffffff, "axi, DONE1 after a core reset");
  endtask

  // with test_mode set, scan_clk drives the clock tree, so axi_phase steps on every scan_clk edge
  // and on no core_clk edge. Both clocks are low whenever test_mode changes.
  int phase_changes = 0;

  always @(axi_phase)
    if (test_mode)
      phase_changes++;

  task automatic test_scan_clock();
    @(negedge core_clk);
    test_mode = 1'b1;
    phase_changes = 0;
    fork
      u_clock_reset.run_scan_clock(16);
      for (int i = 0; i < 16; i++) begin
        @(negedge scan_clk);
        if (phase_changes != i + 1)
          fail($sformatf("axi: axi_phase changed %0d times in %0d scan_clk cycles with test_mode 1", phase_changes, i + 1));
      end
    join
    @(negedge core_clk);
    test_mode = 1'b0;
    reset_both();
    expect_register(CTRL, 32'h0, "axi, after test_mode");
  endtask

  task automatic wait_inst_ready(input string what);
    longint start;
    start = cycle;
    while (!(inst_ready[0] && inst_ready[1])) begin
      if (cycle > start + 200)
        fail({"inst ready did not return after ", what});
      @(posedge core_clk);
    end
  endtask

  task automatic run_bist(input string what);
    axi_write(CTRL, 32'h3);
    wait_cycles(16);
    wait_status(2, 1'b1, 40000, what);
    expect_register(CTRL, 32'h1, {what, ", BIST_START reads 0"});
  endtask

  function automatic int loads_sent();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++)
      if (mp_op_valid[s] && mp_op_tag[s][22:21] == 2'd1)
        count++;
    return count;
  endfunction

  task automatic stop_math_pipes(input bit stop);
    longint resume;
    resume = stop ? longint'(64'h7fffffffffffffff) : 0;
    gen_slice[0].u_math_pipe.hold_until = resume;
    gen_slice[1].u_math_pipe.hold_until = resume;
    gen_slice[2].u_math_pipe.hold_until = resume;
    gen_slice[3].u_math_pipe.hold_until = resume;
    gen_slice[4].u_math_pipe.hold_until = resume;
    gen_slice[5].u_math_pipe.hold_until = resume;
    gen_slice[6].u_math_pipe.hold_until = resume;
    gen_slice[7].u_math_pipe.hold_until = resume;
  endtask

  function automatic int slices_without_credit();
    return int'(gen_slice[0].u_math_pipe.slice_op_credits == 0) + int'(gen_slice[1].u_math_pipe.slice_op_credits == 0)
           + int'(gen_slice[2].u_math_pipe.slice_op_credits == 0) + int'(gen_slice[3].u_math_pipe.slice_op_credits == 0)
           + int'(gen_slice[4].u_math_pipe.slice_op_credits == 0) + int'(gen_slice[5].u_math_pipe.slice_op_credits == 0)
           + int'(gen_slice[6].u_math_pipe.slice_op_credits == 0) + int'(gen_slice[7].u_math_pipe.slice_op_credits == 0);
  endfunction

  // a second HOLD while the head of every warp is a MATH op that waits for the result of the one
  // before, which the stopped math pipes hold back; no such op may issue once the pipes resume
  task automatic hold_math_chain();
    longint start;
    case_name = "math_chain";
    read_case();
    configure();
    launch();
    start = cycle;
    while (!every_warp_sent_math(launch_cycle)) begin
      if (cycle > start + 2000)
        fail("bist: not every warp sent a MATH op of case math_chain");
      @(posedge core_clk);
    end
    stop_math_pipes(1'b1);
    wait_cycles(16);
    request_hold();
    wait_cycles(2 * QUIESCE_CYCLES);
    stop_math_pipes(1'b0);
    wait_status(0, 1'b1, 20000, "bist, HOLD over the math chain");
    clear_hold("bist, math chain");
    wait_status(0, 1'b0, 2000, "bist, HOLD over the math chain cleared");
    wait_inst_ready("HOLD over the math chain cleared");
    hold_requested = 1'b0;
    case_name = "traffic";
    read_case();
  endtask

  function automatic bit every_warp_sent_math(input longint since);
    for (int w = 0; w < 64; w++)
      if (warp_math_pipe_op[w] < since)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int held_fetches(input int w);
    int count;
    count = 0;
    foreach (u_decode.pending[i])
      if (int'(u_decode.pending[i].req[39:34]) == w)
        count++;
    return count;
  endfunction

  task automatic request_hold();
    hold_requested = 1'b1;
    quiesce_last = -1;
    axi_write(CTRL, 32'h1);
    quiesce_from = u_axi.write_cycle + QUIESCE_CYCLES;
    quiesce_checked = 1'b1;
  endtask

  task automatic clear_hold(input string what);
    if (quiesce_last >= 0)
      $display("%s: last op or new fetch %0d cycles after HOLD was written (limit %0d)", what,
               quiesce_last - quiesce_from + QUIESCE_CYCLES, QUIESCE_CYCLES - 1);
    quiesce_checked = 1'b0;
    axi_write(CTRL, 32'h0);
  endtask

  task automatic fault_pass(input string path, input int row, input int bit_index, input int memory);
    logic [95:0] expected;
    logic [31:0] status;
    string what;
    what = $sformatf("bist, fault in memory %0d", memory);
    expected = 96'h0;
    expected[memory] = 1'b1;
    bench_faults::fault_instance = path;
    bench_faults::fault_row = row;
    bench_faults::fault_bit = bit_index;
    run_bist(what);
    axi_read(STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("%s: STATUS %h", what, status));
    expect_register(BIST_FAIL0, expected[31:0], what);
    expect_register(BIST_FAIL1, expected[63:32], what);
    expect_register(BIST_FAIL2, expected[95:64], what);
    bench_faults::fault_instance = "";
    bench_faults::fault_row = -1;
  endtask

  // A core reset stops memory BIST in its third element, up (r1, w0), near row 80. The PC memory
  // takes rows 0 to 63 alone, so the stuck bit in its row 40 has failed by then, and the fail bits
  // are kept through a core reset alone. HOLD is still 1, so the slices are held again afterwards.
  task automatic stopped_pass(input string path);
    logic [95:0] expected;
    string what;
    what = "bist, stopped by a core reset near row 80 of the third element";
    expected = 96'h0;
    expected[38] = 1'b1;
    bench_faults::fault_instance = path;
    bench_faults::fault_row = 40;
    bench_faults::fault_bit = 77;
    axi_write(CTRL, 32'h3);
    wait_cycles(BIST_STOP_CYCLES - int'(cycle - u_axi.write_cycle));
    u_clock_reset.assert_core();
    wait_cycles(20);
    u_clock_reset.release_core();
    wait_status(0, 1'b1, 2000, {what, ", HELD after the reset"});
    expect_register(BIST_FAIL0, expected[31:0], what);
    expect_register(BIST_FAIL1, expected[63:32], what);
    expect_register(BIST_FAIL2, expected[95:64], what);
    bench_faults::fault_instance = "";
    bench_faults::fault_row = -1;
  endtask

  task automatic test_bist();
    longint start;
    string fault_path;
    read_case();
    reset_both();
    configure();

    // the decode neighbor answers no fetch of slice 0 warp 0 until the rest of the block has
    // drained after HOLD, so a HELD that does not wait for a fetch's op shows
    u_decode.hold_warps = 64'h1;
    launch();

    // math ops and loads outstanding when HOLD is set
    start = cycle;
    while (!(math_pipes_busy() && u_load_store.outstanding() > 0)) begin
      if (cycle > start + 5000)
        fail("bist: traffic never had math ops and loads outstanding at once");
      @(posedge core_clk);
    end

    // just after loads leave three slices, the math pipes stop taking ops, and HOLD is written
    // once most slices have no op credit left. The pipes resume long after HOLD has reached the
    // slices, so an op that waited at its head for a credit would issue late.
    while (loads_sent() < 3) begin
      if (cycle > start + 5000)
        fail("bist: no cycle in which three slices sent a load");
      @(posedge core_clk);
    end
    stop_math_pipes(1'b1);
    start = cycle;
    while (slices_without_credit() < 6) begin
      if (cycle > start + 400)
        fail($sformatf("bist: only %0d slices ran out of op credits", slices_without_credit()));
      @(posedge core_clk);
    end
    request_hold();
    $display("bist: HOLD written in cycle %0d with %0d loads outstanding, %0d slices without op credits and %0d fetches of slice 0 warp 0 held",
             cycle, u_load_store.outstanding(), slices_without_credit(), held_fetches(0));
    wait_cycles(2 * QUIESCE_CYCLES);
    stop_math_pipes(1'b0);
    fork
      begin
        while (!(math_pipes_idle() && u_load_store.outstanding() == 0))
          @(posedge core_clk);
        wait_cycles(2 * QUIESCE_CYCLES);
        u_decode.hold_warps = 64'h0;
      end
    join_none
    wait_status(0, 1'b1, 20000, "bist, waiting for STATUS.HELD");
    if (!math_pipes_idle())
      fail("bist: STATUS.HELD reads 1 while a math pipe holds ops, results or credits");
    if (u_load_store.outstanding() != 0)
      fail("bist: STATUS.HELD reads 1 while loads are outstanding");
    if (u_decode.pending.size() != 0 || inst_valid[0] || inst_valid[1])
      fail("bist: STATUS.HELD reads 1 while fetch requests await their ops");
    if (inst_ready[0] || inst_ready[1])
      fail("bist: inst ready high while STATUS.HELD reads 1");
    expect_register(DONE0, 32'hffffffff, "bist, DONE0 while held");
    expect_register(DONE1, 32'hffffffff, "bist, DONE1 while held");

    // a stuck bit in one memory of each kind, and one in each slice column, each pass failing that
    // memory alone: row 40 of the PC memory of slice 3 (memory 38), row 200 of the barrier memory
    // of slice 2 (29), row 131 of bank 2, half 1 in slice 5 (55) and row 77 of bank 1, half 0 in
    // slice 4 (42). Every pass runs over all 80 memories and expects the other 79 to pass, so the
    // first pass, right after the hold, also shows any false failure from traffic.
    fault_path = FAULT_PATH;
    void'($value$plusargs("fault_path=%s", fault_path));
    fault_pass(fault_path, 40, 77, 38);
    fault_pass(BARRIER_FAULT_PATH, 200, 19, 29);
    fault_pass(BANK_FAULT_PATH, 131, 100, 55);
    fault_pass(COLUMN_FAULT_PATH, 77, 3, 42);
    stopped_pass(fault_path);
    expect_register(DONE0, 32'hffffffff, "bist, DONE0 after the passes");
    expect_register(DONE1, 32'hffffffff, "bist, DONE1 after the passes");

    // release, then a full run: no credit was lost by the hold
    clear_hold("bist");
    wait_status(0, 1'b0, 2000, "bist, HOLD cleared");
    wait_inst_ready("HOLD cleared");
    hold_requested = 1'b0;
    expect_register(DONE0, 32'hffffffff, "bist, after the hold");
    expect_register(DONE1, 32'hffffffff, "bist, after the hold");
    hold_math_chain();
    reload_memory();
    run_program("bist, launch after the hold");
  endtask

  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    wait_cycles(int'(limit));
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
  end

  initial begin
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test))
      test = "mixed";
    case (test)
      "core_reset", "bist", "credits": case_name = "traffic";
      "cfg_reset": case_name = "barriers";
      default: case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    $display("run %s on case %s", test, case_name);
    case (test)
      "mixed": test_mixed();
      "virus": test_virus();
      "divergence": test_divergence();
      "barriers": test_barriers();
      "banks": test_banks();
      "exit_recheck", "alu", "high_pc", "lone_lane", "pressure": test_program();
      "relaunch": test_relaunch();
      "loads": test_loads();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "axi": test_axi();
      "bist": test_bist();
      default: fail({"unknown test ", test});
    endcase
    wait_cycles(4);
    if (errors > 0)
      fail($sformatf("%s (%0d errors)", first_error, errors));
    if (!failing) begin
      $display("BENCH PASS");
      $finish;
    end
  end


endmodule
