module slice_collector_control #(
  parameter NUM_COLLECTORS = 4
) (
  input core_clk,
  input rst_n,
  input iss_valid,
  input [NUM_COLLECTORS-1:0] col_valid,
  input [NUM_COLLECTORS-1:0] col_ready_next,
  input [NUM_COLLECTORS-1:0] col_to_mp,
  input [NUM_COLLECTORS-1:0] col_lane_write,
  input [4*NUM_COLLECTORS-1:0] col_dst_bank,
  input [3:0] queue_room,
  output [NUM_COLLECTORS-1:0] allocate,
  output [NUM_COLLECTORS*NUM_COLLECTORS-1:0] older,
  output reg [NUM_COLLECTORS-1:0] dispatch_select,
  output reg [3:0] reserve,
  output iss_ready
);

  localparam N = NUM_COLLECTORS;

  reg [N*N-1:0] age;
  wire [N*N-1:0] age_next;
  wire [N-1:0] free;
  wire [N-1:0] candidate;
  wire [N-1:0] select;
  wire [N-1:0] free_next;
  wire [3:0] reserve_next;
  wire free_one;
  reg free_two;

  // lowest free collector takes the issued op
  genvar c;
  genvar j;
  generate
    for (c = 0; c < N; c = c + 1) begin : g_allocate
      if (c == 0) begin : g_first
        assign allocate[c] = iss_valid & ~col_valid[c];
      end else begin : g_next
        assign allocate[c] = iss_valid & ~col_valid[c] & &col_valid[c-1:0];
      end
    end
  endgenerate

  // older[N*j + c] is set while j was allocated before c
  generate
    for (c = 0; c < N; c = c + 1) begin : g_age_column
      for (j = 0; j < N; j = j + 1) begin : g_age_row
        if (j == c) begin : g_self
          assign age_next[N*j + c] = 1'b0;
        end else begin : g_pair
          assign age_next[N*j + c] = allocate[c] | (age[N*j + c] & ~allocate[j]);
        end
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n)
      age <= {N*N{1'b0}};
    else
      age <= age_next;
  end

  assign older = age;

  // dispatch chosen a cycle ahead: oldest ready collector, math-pipe ops
  // kept in issue order and lane writers only with write-queue room
  generate
    for (c = 0; c < N; c = c + 1) begin : g_candidate
      wire [N-1:0] older_mp;
      wire [N-1:0] older_candidate;
      wire room;
      for (j = 0; j < N; j = j + 1) begin : g_other
        if (j == c) begin : g_self
          assign older_mp[j] = 1'b0;
          assign older_candidate[j] = 1'b0;
        end else begin : g_pair
          assign older_mp[j] = col_valid[j] & ~dispatch_select[j] & col_to_mp[j] & age[N*j + c];
          assign older_candidate[j] = candidate[j] & age[N*j + c];
        end
      end
      assign room = ~col_lane_write[c] | |(queue_room & col_dst_bank[4*c +: 4]);
      assign candidate[c] = col_ready_next[c] & (col_to_mp[c] ? ~|older_mp : room);
      assign select[c] = candidate[c] & ~|older_candidate;
    end
  endgenerate

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_reserve
      wire [N-1:0] hit;
      for (j = 0; j < N; j = j + 1) begin : g_collector
        assign hit[j] = select[j] & col_lane_write[j] & col_dst_bank[4*j + c];
      end
      assign reserve_next[c] = |hit;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      dispatch_select <= {N{1'b0}};
      reserve <= 4'b0000;
    end else begin
      dispatch_select <= select;
      reserve <= reserve_next;
    end
  end

  // a collector that dispatches this cycle is free in the next
  assign free = ~col_valid;
  assign free_next = free | dispatch_select;
  assign free_one = |free_next;
  integer x;
  integer y;
  always @(*) begin
    free_two = 1'b0;
    for (x = 0; x < N; x = x + 1)
      for (y = x + 1; y < N; y = y + 1)
        free_two = free_two | (free_next[x] & free_next[y]);
  end

  assign iss_ready = iss_valid ? free_two : free_one;

  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (!(iss_valid && &col_valid));
      assert (!(|(dispatch_select & ~col_valid)));
    end
  end

endmodule
