module thread_block_barrier (
  input clk,
  input reset_n,
  input slices_running,
  input [7:0] arrive_valid,
  input [23:0] arrive_warp,
  input [31:0] arrive_id,
  input [63:0] done,
  input [1023:0] members,
  output reg release_valid,
  output reg [3:0] release_id
);

  // a warp waits at one barrier at a time, so arrivals are kept per warp
  reg [63:0] waiting;
  reg [3:0] waiting_id [0:63];
  reg [15:0] waiting_at [0:63];
  reg [15:0] any_arrived;
  reg [15:0] arrive_at [0:7];
  reg [7:0] arrive_select [0:7];
  reg [15:0] arrival_at;
  reg [7:0] absorbed;
  reg [63:0] released;
  reg [63:0] at_barrier [0:15];
  wire [15:0] ready;
  reg [15:0] ready_q;
  reg [15:0] release_onehot;
  reg [15:0] release_settle;
  wire [15:0] pending;
  reg [15:0] chosen;
  reg [3:0] chosen_id;

  integer barrier;
  integer slice;
  integer warp;

  // arrivals of this cycle, decoded once per slice
  always @(*) begin
    arrival_at = 16'd0;
    for (slice = 0; slice < 8; slice = slice + 1) begin
      arrive_at[slice] = {16{arrive_valid[slice]}} & (16'd1 << arrive_id[4*slice +: 4]);
      arrive_select[slice] = {8{arrive_valid[slice]}} & (8'd1 << arrive_warp[3*slice +: 3]);
      absorbed[slice] = arrive_valid[slice] & release_valid & (arrive_id[4*slice +: 4] == release_id);
      arrival_at = arrival_at | arrive_at[slice];
    end
  end

  // waiting warps, decoded once per warp
  always @(*) begin
    for (warp = 0; warp < 64; warp = warp + 1) begin
      waiting_at[warp] = {16{waiting[warp]}} & (16'd1 << waiting_id[warp]);
      released[warp] = waiting[warp] & release_valid & (waiting_id[warp] == release_id);
      for (barrier = 0; barrier < 16; barrier = barrier + 1)
        at_barrier[barrier][warp] = waiting_at[warp][barrier];
    end
  end

  // release when a warp arrived and every member has arrived or is done;
  // the term is formed by partition column (slices c and c + 4, warps 8c to
  // 8c + 7 and 32 + 8c to 32 + 8c + 7) and kept, so that synthesis leaves
  // one partial term a barrier and column and placement can put each
  // column's part beside that column's stretch of the spine
  wire [1023:0] satisfied;
  (* keep *) wire [63:0] column_ready;

  genvar index;
  genvar column;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_ready
      assign satisfied[64*index +: 64] = at_barrier[index] | done | ~members[64*index +: 64];
      for (column = 0; column < 4; column = column + 1) begin : g_column
        assign column_ready[16*column + index] = &{satisfied[64*index + 32 + 8*column +: 8],
                                                   satisfied[64*index + 8*column +: 8]};
      end
      assign ready[index] = any_arrived[index] & column_ready[index] & column_ready[16 + index]
                            & column_ready[32 + index] & column_ready[48 + index];
    end
  endgenerate

  // ready is registered and the state is cleared from the release register, so a released barrier is masked for two cycles
  always @(posedge clk) begin
    if (!reset_n || !slices_running) begin
      ready_q <= 16'd0;
      release_settle <= 16'd0;
    end else begin
      ready_q <= ready;
      release_settle <= release_onehot;
    end
  end

  // one release a cycle, lowest barrier first
  assign pending = ready_q & ~release_onehot & ~release_settle;
  always @(*) begin
    for (barrier = 0; barrier < 16; barrier = barrier + 1)
      chosen[barrier] = pending[barrier] & ~|(pending & ((16'd1 << barrier) - 16'd1));
  end

  always @(*) begin
    chosen_id = 4'd0;
    for (barrier = 0; barrier < 16; barrier = barrier + 1)
      chosen_id = chosen_id | ({4{chosen[barrier]}} & barrier[3:0]);
  end

  // an arrival next to its barrier's release goes with that release, because the slice unparks the warp when the release comes
  always @(posedge clk) begin
    for (warp = 0; warp < 64; warp = warp + 1) begin
      if (!reset_n || !slices_running)
        waiting[warp] <= 1'b0;
      else if (arrive_select[warp / 8][warp % 8])
        waiting[warp] <= ~absorbed[warp / 8];
      else if (released[warp])
        waiting[warp] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (warp = 0; warp < 64; warp = warp + 1) begin
      if (arrive_select[warp / 8][warp % 8])
        waiting_id[warp] <= arrive_id[4*(warp/8) +: 4];
    end
  end

  always @(posedge clk) begin
    if (!reset_n || !slices_running)
      any_arrived <= 16'd0;
    else
      any_arrived <= (any_arrived | arrival_at) & ~release_onehot;
  end

  always @(posedge clk) begin
    if (!reset_n || !slices_running) begin
      release_valid <= 1'b0;
      release_id <= 4'd0;
      release_onehot <= 16'd0;
    end else begin
      release_valid <= |chosen;
      release_id <= chosen_id;
      release_onehot <= chosen;
    end
  end

endmodule
