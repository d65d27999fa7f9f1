module slice_fetch (
  input core_clk,
  input rst_n,
  input quiesce,

  input [7:0] can_fetch,
  input [7:0] free_any,
  input [7:0] free_slot,
  input [7:0] warp_gen,

  input launch_valid,
  input [2:0] launch_warp,
  input [31:0] launch_pc,

  input cap_valid,
  input [2:0] cap_warp,
  input [31:0] cap_pc,
  input cap_low_ones,
  input cap_skip,

  output reg fetch_valid,
  input fetch_ready,
  output reg [36:0] fetch_req,

  output req_valid,
  output [2:0] req_warp,
  output req_entry,
  output [31:0] req_pc
);

  wire [31:0] fetch_pc [0:7];
  reg [7:0] skip;
  reg [7:0] above;

  wire [7:0] want;
  wire [7:0] want_above;
  wire [7:0] first_above;
  wire [7:0] first_any;
  wire [7:0] pick;
  wire [7:0] grant;
  wire [7:0] above_next;
  wire load_ok;
  reg [31:0] pick_pc;

  // round robin over the warps above the last one served
  // The ready input only gates the winner, so it stays off the arbitration path.
  assign load_ok = ~fetch_valid | fetch_ready;
  assign want = can_fetch & free_any & ~skip & {8{~quiesce}};
  assign want_above = want & above;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_first
      if (i == 0) begin : g_lowest
        assign first_above[i] = want_above[i];
        assign first_any[i] = want[i];
        assign above_next[i] = 1'b0;
      end else begin : g_higher
        assign first_above[i] = want_above[i] & ~|want_above[i-1:0];
        assign first_any[i] = want[i] & ~|want[i-1:0];
        assign above_next[i] = |pick[i-1:0];
      end
    end
  endgenerate

  assign pick = (|want_above) ? first_above : first_any;
  assign grant = pick & {8{load_ok}};

  integer k;

  always @(*) begin
    pick_pc = 32'd0;
    for (k = 0; k < 8; k = k + 1) begin
      pick_pc = pick_pc | (fetch_pc[k] & {32{pick[k]}});
    end
  end

  assign req_valid = |grant;
  assign req_warp = {|pick[7:4], |(pick & 8'b11001100), |(pick & 8'b10101010)};
  assign req_entry = |(pick & free_slot);
  assign req_pc = pick_pc;

  genvar w;
  genvar b;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_warp
      localparam [2:0] WARP = w;
      wire [31:0] next_pc;
      wire [31:0] carry;
      reg [31:0] pc_value;
      reg low_ones;

      assign fetch_pc[w] = pc_value;

      // increment in two halves, the upper half's carry in taken from a register
      // The low half's all-ones flag is loaded with the PC itself, so the upper half never waits
      // for the lower half's carry tree.
      assign carry[0] = 1'b1;
      for (b = 1; b < 16; b = b + 1) begin : g_low
        assign carry[b] = &pc_value[b-1:0];
      end
      assign carry[16] = low_ones;
      for (b = 17; b < 32; b = b + 1) begin : g_high
        assign carry[b] = low_ones & (&pc_value[b-1:16]);
      end
      assign next_pc = pc_value ^ carry;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          pc_value <= 32'd0;
          low_ones <= 1'b0;
          skip[w] <= 1'b0;
        end else if (launch_valid & (launch_warp == WARP)) begin
          pc_value <= launch_pc;
          low_ones <= &launch_pc[15:0];
          skip[w] <= 1'b0;
        end else if (cap_valid & (cap_warp == WARP)) begin
          pc_value <= cap_pc;
          low_ones <= cap_low_ones;
          skip[w] <= cap_skip;
        end else if (grant[w] | skip[w]) begin
          pc_value <= next_pc;
          low_ones <= (pc_value[15:0] == 16'hFFFE);
          skip[w] <= 1'b0;
        end
      end

      // The checks start once rst_n has been low for 16 cycles in a row, the
      // shortest reset that the specification allows. Simulation begins with
      // registers at random, and above the partition the top's reset pipeline
      // starts at random too, so rst_n can fall for a few cycles and rise
      // again before the first reset comes down it.
      reg [4:0] reset_cycles = 5'd0;

      always @(posedge core_clk) begin
        if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
        if (rst_n && reset_cycles == 5'd16) begin
          assert (low_ones == &pc_value[15:0]);
        end
      end
    end
  endgenerate

  // request register at the south edge
  always @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_req <= 37'd0;
      above <= 8'd0;
    end else begin
      if (req_valid) begin
        fetch_valid <= 1'b1;
        fetch_req <= {req_warp, req_entry, |(pick & warp_gen), req_pc};
        above <= above_next;
      end else if (fetch_ready) begin
        fetch_valid <= 1'b0;
      end
    end
  end

endmodule
