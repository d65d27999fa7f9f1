module decode_model #(
  parameter int LATENCY = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fetch_valid [2],
  output logic        fetch_ready [2],
  input  logic [39:0] fetch_req [2],
  output logic        inst_valid [2],
  input  logic        inst_ready [2],
  output logic [95:0] inst_op [2]
);

  typedef struct {
    logic [39:0] req;
    longint      due;
  } request_t;

  logic [55:0] program_words [4096];
  logic [31:0] image_base;
  request_t pending [$];
  longint cycle;

  // bench controls
  bit reorder;
  logic [7:0] hold_slices;
  logic [31:0] hold_pc;
  logic [31:0] hold_pc_end;
  logic [63:0] hold_warps;
  int late_answer [logic [37:0]];
  longint stall_until [2];
  int focus_cycles;
  int focus_period;
  int focus;
  int isolate;
  longint warp_delivery [64];
  int branch_stall_port;
  int branch_stall_cycles;
  longint branch_stall_cooldown;

  // counts and the first error
  longint requests;
  longint delivered;
  longint branch_stalls;
  int errors;
  string first_error;

  initial begin
    string text;
    int port;
    int cycles;
    cycle = 0;
    reorder = $test$plusargs("decode_reorder");
    hold_slices = 8'h00;
    hold_pc = 32'h0;
    hold_pc_end = 32'hffffffff;
    hold_warps = 64'h0;
    stall_until[0] = 0;
    stall_until[1] = 0;
    focus_cycles = 0;
    focus_period = 1;
    focus = 0;
    if ($value$plusargs("decode_focus=%s", text))
      void'($sscanf(text, "%d,%d", focus_cycles, focus_period));
    isolate = 0;
    void'($value$plusargs("decode_isolate=%d", isolate));
    for (int w = 0; w < 64; w++)
      warp_delivery[w] = -1000;
    branch_stall_port = -1;
    branch_stall_cycles = 0;
    branch_stall_cooldown = 0;
    requests = 0;
    delivered = 0;
    branch_stalls = 0;
    errors = 0;
    first_error = "";
    if ($value$plusargs("fetch_stall=%s", text)) begin
      if ($sscanf(text, "%d,%d", port, cycles) == 2) begin
        branch_stall_port = port;
        branch_stall_cycles = cycles;
      end
    end
    for (int i = 0; i < 4096; i++)
      program_words[i] = 56'h0;
    image_base = 32'h0;
    fetch_ready[0] = 1'b0;
    fetch_ready[1] = 1'b0;
    inst_valid[0] = 1'b0;
    inst_valid[1] = 1'b0;
    inst_op[0] = 96'h0;
    inst_op[1] = 96'h0;
  end

  task automatic load_program(input string path, input logic [31:0] base);
    for (int i = 0; i < 4096; i++)
      program_words[i] = 56'h0;
    $readmemh(path, program_words);
    image_base = base;
  endtask

  task automatic stall_port(input int port, input int cycles);
    stall_until[port] = cycle + 1 + cycles;
  endtask

  function automatic void error(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
    $display("ERROR cycle %0d decode: %s", cycle, text);
  endfunction

  // the image holds the 4096 ops from its base, and a program can be placed at any base
  function automatic bit in_image(input logic [31:0] pc);
    return pc - image_base < 32'd4096;
  endfunction

  function automatic logic [55:0] op_at(input logic [31:0] pc);
    return program_words[pc[11:0]];
  endfunction

  // a focus window answers one warp of the block, and isolation holds a branch or math-pipe op
  // until its warp has been idle for a while
  function automatic bit held(input logic [39:0] req);
    logic [5:0] opcode;
    if (focus_cycles > 0 && (cycle % focus_period) < focus_cycles && int'(req[39:34]) != focus)
      return 1'b1;
    opcode = op_at(req[31:0])[55:50];
    if (isolate > 0 && (is_branch(opcode) || (opcode >= 6'h20 && opcode <= 6'h29))
        && cycle < warp_delivery[req[39:34]] + isolate)
      return 1'b1;
    if (hold_warps[req[39:34]])
      return 1'b1;
    return hold_slices[req[39:37]] && req[31:0] >= hold_pc && req[31:0] < hold_pc_end;
  endfunction

  function automatic int next_focus();
    for (int step = 1; step <= 64; step++)
      foreach (pending[i])
        if (int'(pending[i].req[39:34]) == (focus + step) % 64)
          return (focus + step) % 64;
    return focus;
  endfunction

  function automatic bit is_branch(input logic [5:0] opcode);
    return opcode == 6'h10 || opcode == 6'h11 || opcode == 6'h12;
  endfunction

  // oldest due request, or a random due one when reordering
  function automatic int pick(input longint now);
    int found [$];
    foreach (pending[i])
      if (pending[i].due <= now && !held(pending[i].req))
        found.push_back(i);
    if (found.size() == 0)
      return -1;
    if (reorder)
      return found[$urandom_range(found.size() - 1)];
    return found[0];
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      pending.delete();
      fetch_ready[0] <= 1'b0;
      fetch_ready[1] <= 1'b0;
      inst_valid[0] <= 1'b0;
      inst_valid[1] <= 1'b0;
      stall_until[0] = 0;
      stall_until[1] = 0;
    end else begin
      bit busy [2];

      if (focus_cycles > 0 && (cycle + 1) % focus_period == 0)
        focus = next_focus();

      // requests taken this cycle
      for (int p = 0; p < 2; p++) begin
        if (fetch_valid[p] && fetch_ready[p]) begin
          request_t entry;
          foreach (pending[i])
            if (pending[i].req[39:33] == fetch_req[p][39:33])
              error($sformatf("request slice %0d warp %0d entry %0d while that entry is still unanswered",
                              fetch_req[p][39:37], fetch_req[p][36:34], fetch_req[p][33]));
          for (int q = 0; q < p; q++)
            if (fetch_valid[q] && fetch_ready[q] && fetch_req[q][39:33] == fetch_req[p][39:33])
              error("two requests for one entry in one cycle");
          for (int q = 0; q < 2; q++)
            if (inst_valid[q] && inst_op[q][95:89] == fetch_req[p][39:33])
              error($sformatf("request for an entry whose op is still on inst%0d", q));

          // a request is for a warp's next op or the one after, so it never leaves the program
          if (!in_image(fetch_req[p][31:0]))
            error($sformatf("request slice %0d warp %0d for pc %h, outside the program image from %h",
                            fetch_req[p][39:37], fetch_req[p][36:34], fetch_req[p][31:0], image_base));
          entry.req = fetch_req[p];
          entry.due = cycle + LATENCY;
          if (reorder)
            entry.due += $urandom_range(0, 8);

          // the first request of a listed warp and pc is answered that many cycles after it is taken
          if (late_answer.exists({fetch_req[p][39:34], fetch_req[p][31:0]})) begin
            entry.due = cycle + late_answer[{fetch_req[p][39:34], fetch_req[p][31:0]}];
            late_answer.delete({fetch_req[p][39:34], fetch_req[p][31:0]});
          end

          pending.push_back(entry);
          requests++;
        end
      end

      // ops taken this cycle
      for (int p = 0; p < 2; p++) begin
        busy[p] = inst_valid[p];
        if (inst_valid[p] && inst_ready[p]) begin
          busy[p] = 1'b0;
          delivered++;
          warp_delivery[inst_op[p][95:90]] = cycle;
          if (branch_stall_port >= 0 && is_branch(inst_op[p][55:50]) && cycle >= branch_stall_cooldown) begin
            stall_until[branch_stall_port] = cycle + 1 + branch_stall_cycles;
            branch_stall_cooldown = cycle + 400;
            branch_stalls++;
          end
        end
      end

      // next ops, due in the coming cycle
      for (int p = 0; p < 2; p++) begin
        if (!busy[p]) begin
          int index;
          index = pick(cycle + 1);
          if (index >= 0) begin
            inst_valid[p] <= 1'b1;
            inst_op[p] <= {pending[index].req, op_at(pending[index].req[31:0])};
            pending.delete(index);
          end else begin
            inst_valid[p] <= 1'b0;
          end
        end
      end

      for (int p = 0; p < 2; p++)
        fetch_ready[p] <= (cycle + 1 >= stall_until[p]);
    end
  end

endmodule
