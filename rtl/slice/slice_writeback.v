module slice_writeback (
  input lane_valid,
  input [1:0] lane_bank,
  input [2:0] lane_warp,
  input [1:0] lane_quarter,
  input [4:0] lane_dst,
  input [7:0] lane_mask,
  input [255:0] lane_data,
  input [3:0] result_target,
  input [17:0] result_tag,
  input [255:0] result_data,
  input [3:0] load_target,
  input [17:0] load_tag,
  input [255:0] load_data,
  input [11:0] queue_level,
  input [3:0] reserve,
  output [3:0] push,
  output [3:0] lane_push,
  output [1023:0] push_data,
  output [31:0] push_mask,
  output [31:0] push_row,
  output [7:0] push_dst_low,
  output result_pop,
  output load_pop,
  output [3:0] queue_room
);

  wire [17:0] lane_tag;
  wire [3:0] result_push;
  wire [3:0] load_push;

  // tags are {warp, quarter, dst, mask}
  assign lane_tag = {lane_warp, lane_quarter, lane_dst, lane_mask};

  // one push a bank and cycle: lane results first, since they hold a
  // reserved entry, then math results, then loads
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [2:0] level;
      wire lane_hit;
      wire free;
      wire further;
      wire [17:0] tag;

      // fill and reservations as a thermometer code, bit 0 set from two rows up
      assign level = queue_level[3*k +: 3];
      assign free = ~level[2] & ~(level[1] & reserve[k]);
      assign lane_hit = lane_valid & (lane_bank == k);
      assign result_push[k] = result_target[k] & ~lane_hit & free;
      assign load_push[k] = load_target[k] & ~result_target[k] & ~lane_hit & free;
      assign push[k] = lane_hit | result_push[k] | load_push[k];
      assign lane_push[k] = lane_hit;

      assign push_data[256*k +: 256] = ({256{lane_hit}} & lane_data)
                                     | ({256{result_push[k]}} & result_data)
                                     | ({256{load_push[k]}} & load_data);
      assign tag = ({18{lane_hit}} & lane_tag)
                 | ({18{result_push[k]}} & result_tag)
                 | ({18{load_push[k]}} & load_tag);
      assign push_mask[8*k +: 8] = tag[7:0];
      assign push_row[8*k +: 8] = {tag[17:13], tag[12:10]};
      assign push_dst_low[2*k +: 2] = tag[9:8];

      // upper bound of next cycle's fill, for the dispatch chosen now
      assign further = (result_target[k] | load_target[k]) & ~lane_hit & free;
      assign queue_room[k] = ~level[2] & ~(level[1] & (reserve[k] | further)) & ~(level[0] & reserve[k] & further);
    end
  endgenerate

  assign result_pop = |result_push;
  assign load_pop = |load_push;

endmodule
