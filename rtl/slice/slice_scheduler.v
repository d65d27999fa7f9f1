module slice_scheduler #(
  parameter NUM_COLLECTORS = 4
) (
  input core_clk,
  input rst_n,
  input quiesce,

  input [7:0] head_ready,
  input [703:0] head_op,
  input [87:0] head_kind,
  input [7:0] head_new,

  input [255:0] warp_active,
  input [255:0] warp_master,
  input [7:0] can_start,
  input [7:0] waiting,
  input [7:0] claim_ok,
  input [7:0] control_block,

  input [255:0] busy,
  input [NUM_COLLECTORS-1:0] col_valid,
  input [3*NUM_COLLECTORS-1:0] col_warp,
  input [15*NUM_COLLECTORS-1:0] col_src,
  input [3*NUM_COLLECTORS-1:0] col_unread,
  input iss_ready,
  input mp_credit_ready,

  input launch_valid,
  input [2:0] launch_warp,

  output reg iss_valid,
  output reg [2:0] iss_warp,
  output reg [1:0] iss_quarter,
  output reg [7:0] iss_mask,
  output reg [5:0] iss_opcode,
  output reg [4:0] iss_dst,
  output reg [4:0] iss_src_a,
  output reg [4:0] iss_src_b,
  output reg [4:0] iss_src_c,
  output reg [2:0] iss_read,
  output reg iss_write,
  output reg iss_to_mp,
  output reg [29:0] iss_imm,
  output reg [31:0] iss_pc,
  output reg iss_control,

  output select_first,
  output select_last,
  output select_control,
  output select_retire,
  output select_exit,
  output select_sync,
  output [3:0] select_barrier,
  output [7:0] select_hot,
  output [7:0] retire_hot,
  output reg [7:0] started
);

  localparam N = NUM_COLLECTORS;

  wire [3:0] remaining [0:7];
  wire [7:0] older [0:7];

  wire [7:0] eligible;
  wire [7:0] grant;
  wire [6:0] select_kind;
  wire [1:0] unused_select;
  wire [7:0] last;
  wire [1:0] quarter [0:7];
  wire [3:0] left [0:7];
  wire [7:0] mask [0:7];

  // priority: an op already under way, then the op that reached its head first
  genvar w;
  genvar j;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_warp
      localparam [2:0] WARP = w;
      wire [6:0] kind;
      wire [4:0] dst;
      wire [4:0] src_a;
      wire [4:0] src_b;
      wire [4:0] src_c;
      wire [31:0] warp_busy;
      wire source_busy;
      wire dst_busy;
      wire [N-1:0] unread_hit;
      wire staged_hit;
      wire staged_write;
      wire hazard;
      wire resource_ok;
      wire control_ok;
      wire proceed;
      wire [3:0] any;
      wire [3:0] current;
      wire [3:0] lowest;
      wire [7:0] beaten;
      reg [3:0] remaining_value;
      reg [7:0] older_value;

      assign remaining[w] = remaining_value;
      assign older[w] = older_value;

      assign kind = head_kind[11*w +: 7];
      assign dst = head_op[88*w+45 +: 5];
      assign src_a = head_op[88*w+40 +: 5];
      assign src_b = head_op[88*w+35 +: 5];
      assign src_c = head_op[88*w+30 +: 5];
      assign warp_busy = busy[32*w +: 32];

      // scoreboard and the op still in the issue register
      assign staged_write = iss_valid & iss_write & (iss_warp == WARP);
      assign source_busy = (kind[0] & (warp_busy[src_a] | (staged_write & (iss_dst == src_a))))
                         | (kind[1] & (warp_busy[src_b] | (staged_write & (iss_dst == src_b))))
                         | (kind[2] & (warp_busy[src_c] | (staged_write & (iss_dst == src_c))));
      assign dst_busy = kind[3] & (warp_busy[dst] | (staged_write & (iss_dst == dst)));

      // write after read within the warp
      genvar c;
      for (c = 0; c < N; c = c + 1) begin : g_collector
        assign unread_hit[c] = col_valid[c] & (col_warp[3*c +: 3] == WARP)
                             & ((col_unread[3*c] & (col_src[15*c +: 5] == dst))
                              | (col_unread[3*c+1] & (col_src[15*c+5 +: 5] == dst))
                              | (col_unread[3*c+2] & (col_src[15*c+10 +: 5] == dst)));
      end
      assign staged_hit = iss_valid & (iss_warp == WARP)
                        & ((iss_read[0] & (iss_src_a == dst))
                         | (iss_read[1] & (iss_src_b == dst))
                         | (iss_read[2] & (iss_src_c == dst)));

      assign hazard = ~started[w] & (source_busy | dst_busy | (kind[3] & (|unread_hit | staged_hit)));
      assign resource_ok = kind[6] | (iss_ready & (~kind[4] | mp_credit_ready));
      assign control_ok = ~kind[5] | ~control_block[w];
      assign proceed = started[w] | (can_start[w] & ~waiting[w] & claim_ok[w]);
      assign eligible[w] = head_ready[w] & proceed & ~hazard & resource_ok & control_ok & ~quiesce;

      // quarter order, skipping quarters with no active thread
      assign mask[w] = warp_active[32*w + 8*quarter[w] +: 8];
      assign any[0] = |warp_active[32*w +: 8];
      assign any[1] = |warp_active[32*w+8 +: 8];
      assign any[2] = |warp_active[32*w+16 +: 8];
      assign any[3] = |warp_active[32*w+24 +: 8];
      assign current = started[w] ? remaining[w] : any;
      assign lowest = current & ~(current - 4'd1);
      assign quarter[w] = {lowest[3] | lowest[2], lowest[3] | lowest[1]};
      assign left[w] = current & ~lowest;
      assign last[w] = kind[6] | (left[w] == 4'd0);

      for (j = 0; j < 8; j = j + 1) begin : g_beat
        if (j == w) begin : g_self
          assign beaten[j] = 1'b0;
        end else begin : g_other
          assign beaten[j] = eligible[j] & ((started[j] & ~started[w]) | ((started[j] == started[w]) & older[j][w]));
        end
      end
      assign grant[w] = eligible[w] & ~|beaten;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          started[w] <= 1'b0;
          remaining_value <= 4'd0;
        end else if (launch_valid & (launch_warp == WARP)) begin
          started[w] <= 1'b0;
        end else if (grant[w]) begin
          started[w] <= ~last[w];
          remaining_value <= left[w];
        end
      end

      // a warp whose head op is new becomes the youngest
      for (j = 0; j < 8; j = j + 1) begin : g_age
        always @(posedge core_clk) begin
          if (!rst_n) begin
            older_value[j] <= (w < j);
          end else if (head_new[w]) begin
            older_value[j] <= head_new[j] & (w < j);
          end else if (head_new[j]) begin
            older_value[j] <= 1'b1;
          end
        end
      end
    end
  endgenerate

  // selected warp, one-hot
  wire select_valid;
  wire [2:0] select_warp;
  reg [87:0] select_op;
  reg [10:0] select_all;
  reg [1:0] select_quarter;
  reg [7:0] select_mask;
  reg select_started;
  reg select_end;
  integer s;

  always @(*) begin
    select_op = 88'd0;
    select_all = 11'd0;
    select_quarter = 2'd0;
    select_mask = 8'd0;
    select_started = 1'b0;
    select_end = 1'b0;
    for (s = 0; s < 8; s = s + 1) begin
      select_op = select_op | ({88{grant[s]}} & head_op[88*s +: 88]);
      select_all = select_all | ({11{grant[s]}} & head_kind[11*s +: 11]);
      select_quarter = select_quarter | ({2{grant[s]}} & quarter[s]);
      select_mask = select_mask | ({8{grant[s]}} & mask[s]);
      select_started = select_started | (grant[s] & started[s]);
      select_end = select_end | (grant[s] & last[s]);
    end
  end

  assign select_valid = |grant;
  assign select_hot = grant;
  assign retire_hot = grant & last;
  assign select_warp = {|grant[7:4], |(grant & 8'b11001100), |(grant & 8'b10101010)};
  assign select_first = ~select_started;
  assign select_last = select_end;
  assign select_kind = select_all[6:0];
  assign select_control = select_all[5];
  assign select_retire = select_all[6];
  assign select_exit = select_all[9];
  assign select_sync = select_all[10];
  assign select_barrier = select_op[3:0];
  assign unused_select = select_all[8:7];

  // issue register
  always @(posedge core_clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_control <= 1'b0;
    end else begin
      iss_valid <= select_valid & ~select_kind[6];
      iss_control <= select_valid & ~select_kind[6] & select_kind[5];
    end
  end

  always @(posedge core_clk) begin
    if (select_valid) begin
      iss_warp <= select_warp;
      iss_quarter <= select_quarter;
      iss_mask <= select_mask;
      iss_opcode <= select_op[55:50];
      iss_dst <= select_op[49:45];
      iss_src_a <= select_op[44:40];
      iss_src_b <= select_op[39:35];
      iss_src_c <= select_op[34:30];
      iss_read <= select_kind[2:0];
      iss_write <= select_kind[3];
      iss_to_mp <= select_kind[4];
      iss_imm <= select_op[29:0];
      iss_pc <= select_op[87:56];
    end
  end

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
      assert ((grant & (grant - 8'd1)) == 8'd0);
      for (k = 0; k < 8; k = k + 1) begin
        if (grant[k]) begin
          assert (head_op[88*k+56 +: 32] == warp_master[32*k +: 32]);
          assert (started[k] || !waiting[k]);
          assert (head_ready[k]);
        end
      end
      assert (!(iss_valid && iss_mask == 8'd0));
    end
  end

endmodule
