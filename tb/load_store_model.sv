module load_store_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_valid [8],
  input  logic         mem_store [8],
  input  logic [17:0]  mem_tag [8],
  input  logic [255:0] mem_addr [8],
  input  logic [255:0] mem_data [8],
  input  logic         mem_release [8],
  output logic         ld_valid [2],
  input  logic         ld_ready [2],
  output logic [20:0]  ld_tag [2],
  output logic [255:0] ld_data [2]
);

  typedef struct {
    logic [20:0]  tag;
    logic [255:0] data;
    longint       due;
    int           port;
  } row_t;

  logic [31:0] memory [65536];
  row_t issued [8][$];
  row_t returning [$];
  longint cycle;
  int next_port;

  // modes
  bit reverse;
  int stall_port;
  int stall_cycles;
  int stall_period;

  // counts and the first error
  longint loads;
  longint stores;
  longint rows_returned;
  longint stalled_cycles;
  int errors;
  string first_error;

  initial begin
    string text;
    cycle = 0;
    next_port = 0;
    reverse = $test$plusargs("ld_reverse");
    stall_port = -1;
    stall_cycles = 0;
    stall_period = 1;
    if ($value$plusargs("ld_stall=%s", text))
      void'($sscanf(text, "%d,%d,%d", stall_port, stall_cycles, stall_period));
    loads = 0;
    stores = 0;
    rows_returned = 0;
    stalled_cycles = 0;
    errors = 0;
    first_error = "";
    for (int i = 0; i < 65536; i++)
      memory[i] = 32'h0;
    for (int p = 0; p < 2; p++) begin
      ld_valid[p] = 1'b0;
      ld_tag[p] = 21'h0;
      ld_data[p] = 256'h0;
    end
  end

  task automatic load_memory(input string path);
    $readmemh(path, memory);
  endtask

  function automatic void error(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
    $display("ERROR cycle %0d load/store: %s", cycle, text);
  endfunction

  function automatic int outstanding();
    int count;
    count = returning.size();
    for (int s = 0; s < 8; s++)
      count += issued[s].size();
    for (int p = 0; p < 2; p++)
      if (ld_valid[p])
        count++;
    return count;
  endfunction

  function automatic bit stalled(input int port, input longint now);
    return port == stall_port && (now % stall_period) < stall_cycles;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      for (int s = 0; s < 8; s++)
        issued[s].delete();
      returning.delete();
      ld_valid[0] <= 1'b0;
      ld_valid[1] <= 1'b0;
    end else begin
      bit busy [2];

      // accesses in slice order, since programs have no race between slices
      for (int s = 0; s < 8; s++) begin
        if (mem_valid[s]) begin
          logic [7:0] mask;
          mask = mem_tag[s][7:0];
          if (mem_store[s]) begin
            stores++;
            for (int t = 0; t < 8; t++)
              if (mask[t])
                memory[mem_addr[s][32*t +: 16]] = mem_data[s][32*t +: 32];
          end else begin
            row_t row;
            loads++;
            row.tag = {3'(s), mem_tag[s]};
            for (int t = 0; t < 8; t++)
              row.data[32*t +: 32] = mask[t] ? memory[mem_addr[s][32*t +: 16]] : $urandom();
            row.due = 0;
            row.port = 0;
            issued[s].push_back(row);
          end
        end
      end

      // rows leave the math pipe in op order and return 20 to 40 cycles later
      for (int s = 0; s < 8; s++) begin
        if (mem_release[s]) begin
          if (issued[s].size() == 0) begin
            error($sformatf("slice %0d released a load that was never sent", s));
          end else begin
            row_t row;
            row = issued[s].pop_front();
            if (reverse)
              row.due = cycle + 40 - 6 * row.tag[14:13];
            else
              row.due = cycle + $urandom_range(20, 40);
            row.port = next_port;
            next_port = ($urandom_range(3) == 0) ? next_port : 1 - next_port;
            returning.push_back(row);
          end
        end
      end

      // east ports, valid held until ready
      for (int p = 0; p < 2; p++) begin
        busy[p] = ld_valid[p];
        if (ld_valid[p] && ld_ready[p]) begin
          busy[p] = 1'b0;
          rows_returned++;
        end
        if (stalled(p, cycle + 1))
          stalled_cycles++;
        if (!busy[p] && !stalled(p, cycle + 1)) begin
          int index;
          index = -1;
          foreach (returning[i])
            if (returning[i].port == p && returning[i].due <= cycle + 1 && (index < 0 || returning[i].due < returning[index].due))
              index = i;
          if (index >= 0) begin
            ld_valid[p] <= 1'b1;
            ld_tag[p] <= returning[index].tag;
            ld_data[p] <= returning[index].data;
            returning.delete(index);
          end else begin
            ld_valid[p] <= 1'b0;
          end
        end else if (!busy[p]) begin
          ld_valid[p] <= 1'b0;
        end
      end
    end
  end

endmodule
