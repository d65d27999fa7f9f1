module slice_write_queue (
  input core_clk,
  input rst_n,
  input scan_en,
  input push,
  input lane_push,
  input reserve,
  input pop,
  input [255:0] push_data,
  input [7:0] push_mask,
  input [7:0] push_row,
  input [1:0] push_dst_low,
  output head_valid,
  output [255:0] head_data,
  output [7:0] head_mask,
  output [7:0] head_row,
  output [1:0] head_dst_low,
  output forced,
  output [2:0] level,
  output empty
);

  localparam DEPTH = 4;

  reg [DEPTH-1:0] write_pointer;
  reg [DEPTH-1:0] read_pointer;
  reg [DEPTH-1:0] filled;
  reg [DEPTH-1:0] claimed;
  reg [1:0] reserved;
  wire further;
  wire [DEPTH-1:0] claimed_hold;
  wire [DEPTH-1:0] claimed_pop;
  wire [DEPTH-1:0] entry_clk;
  wire [273:0] entry [0:DEPTH-1];
  wire [273:0] head_term [0:DEPTH-1];

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [255:0] data;
      reg [7:0] mask;
      reg [7:0] row;
      reg [1:0] dst_low;

      clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(push & write_pointer[e]),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e])
      );

      always @(posedge entry_clk[e]) begin
        data <= push_data;
        mask <= push_mask;
        row <= push_row;
        dst_low <= push_dst_low;
      end

      assign entry[e] = {data, mask, row, dst_low};

      // head select on a one-hot read pointer
      if (e == 0) begin : g_first
        assign head_term[e] = {274{read_pointer[e]}} & entry[e];
      end else begin : g_next
        assign head_term[e] = head_term[e-1] | ({274{read_pointer[e]}} & entry[e]);
      end
    end
  endgenerate

  // pointers, and fill levels as thermometer codes: filled counts queued
  // rows, claimed adds the lane reservations
  assign further = push & ~lane_push;
  assign claimed_hold = (reserve & further) ? {claimed[DEPTH-3:0], 2'b11}
                      : (reserve | further) ? {claimed[DEPTH-2:0], 1'b1}
                      : claimed;
  assign claimed_pop = (reserve & further) ? {claimed[DEPTH-2:0], 1'b1}
                     : (reserve | further) ? claimed
                     : {1'b0, claimed[DEPTH-1:1]};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
      filled <= {DEPTH{1'b0}};
      claimed <= {DEPTH{1'b0}};
      reserved <= 2'd0;
    end else begin
      if (push)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (pop)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      if (push & ~pop)
        filled <= {filled[DEPTH-2:0], 1'b1};
      else if (pop & ~push)
        filled <= {1'b0, filled[DEPTH-1:1]};
      claimed <= pop ? claimed_pop : claimed_hold;
      reserved <= reserved + {1'b0, reserve} - {1'b0, lane_push};
    end
  end

  assign head_valid = filled[0];
  assign {head_data, head_mask, head_row, head_dst_low} = head_term[DEPTH-1];
  assign forced = filled[DEPTH-1];
  assign level = claimed[DEPTH-1:1];
  assign empty = ~claimed[0];

  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (!(push && !pop && filled[DEPTH-1]));
      assert (!(pop && !filled[0]));
      assert (!(lane_push && reserved == 2'd0));
      assert (!(claimed[DEPTH-1] && (reserve | further) && !pop));
      assert (!(claimed[DEPTH-2] && reserve && further && !pop));
      assert (!(claimed[DEPTH-1] && reserve && further));
      assert ((filled & ~claimed) == {DEPTH{1'b0}});
    end
  end

endmodule
