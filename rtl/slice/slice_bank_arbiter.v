module slice_bank_arbiter #(
  parameter NUM_COLLECTORS = 4
) (
  input core_clk,
  input rst_n,
  input iss_valid,
  input [2:0] iss_warp,
  input [1:0] iss_quarter,
  input [4:0] iss_src_a,
  input [4:0] iss_src_b,
  input [4:0] iss_src_c,
  input [2:0] iss_read,
  input [4*NUM_COLLECTORS-1:0] col_request,
  input [32*NUM_COLLECTORS-1:0] col_request_row,
  input [NUM_COLLECTORS*NUM_COLLECTORS-1:0] older,
  input [3:0] queue_valid,
  input [3:0] queue_forced,
  input [31:0] queue_mask,
  input [31:0] queue_row,
  input [7:0] queue_dst_low,
  output [4*NUM_COLLECTORS-1:0] col_grant,
  output [11:0] new_bank,
  output [2:0] new_duplicate,
  output [2:0] new_served,
  output [3:0] bank_read,
  output [3:0] bank_rmw_read,
  output [3:0] bank_write,
  output [3:0] bank_merge,
  output [31:0] bank_address,
  output [3:0] queue_pop,
  output reg [3:0] wr_done,
  output reg [11:0] wr_done_warp,
  output reg [19:0] wr_done_dst
);

  localparam N = NUM_COLLECTORS;

  reg [3:0] rmw_write;
  wire [1:0] bank_a;
  wire [1:0] bank_b;
  wire [1:0] bank_c;
  wire [2:0] new_read;
  wire [2:0] new_leader;
  wire [3:0] new_choose_a;
  wire [3:0] new_choose_b;
  wire [3:0] new_choose_c;
  wire [3:0] new_request;
  wire [3:0] new_grant;
  wire [3:0] bank_open;
  wire [2:0] new_open;
  wire same_ab;
  wire same_ac;
  wire same_bc;
  wire [3:0] reads_allowed;
  wire [3:0] old_request;
  wire [3:0] any_read;
  wire [3:0] write_start;
  wire [3:0] rmw_needed;

  // banks and repeated sources of the new op
  assign new_read = iss_read & {3{iss_valid}};
  assign bank_a = iss_src_a[1:0] + iss_warp[1:0] + iss_quarter;
  assign bank_b = iss_src_b[1:0] + iss_warp[1:0] + iss_quarter;
  assign bank_c = iss_src_c[1:0] + iss_warp[1:0] + iss_quarter;
  assign new_duplicate[0] = iss_read[0] & iss_read[1] & (iss_src_b == iss_src_a);
  assign new_duplicate[1] = iss_read[0] & iss_read[2] & (iss_src_c == iss_src_a);
  assign new_duplicate[2] = iss_read[1] & iss_read[2] & ~new_duplicate[0] & ~new_duplicate[1] & (iss_src_c == iss_src_b);
  assign new_leader = new_read & {~(new_duplicate[1] | new_duplicate[2]), ~new_duplicate[0], 1'b1};

  genvar k;
  genvar c;
  genvar j;
  genvar bit_index;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [N-1:0] requesters;
      wire [N-1:0] granted;
      wire [2:0] new_register;
      wire [7:0] new_row;
      wire [7:0] old_row;
      wire [7:0] head_row;
      wire [3:0] mask_low;
      wire [3:0] mask_high;
      wire mixed_low;
      wire mixed_high;

      assign new_bank[k] = bank_a == k;
      assign new_bank[4 + k] = bank_b == k;
      assign new_bank[8 + k] = bank_c == k;
      assign new_choose_a[k] = new_leader[0] & new_bank[k];
      assign new_choose_b[k] = new_leader[1] & new_bank[4 + k] & ~new_choose_a[k];
      assign new_choose_c[k] = new_leader[2] & new_bank[8 + k] & ~new_choose_a[k] & ~new_choose_b[k];
      assign new_request[k] = |(new_read & {new_bank[8 + k], new_bank[4 + k], new_bank[k]});
      assign new_register = ({3{new_choose_a[k]}} & iss_src_a[4:2]) | ({3{new_choose_b[k]}} & iss_src_b[4:2]) | ({3{new_choose_c[k]}} & iss_src_c[4:2]);
      assign new_row = {iss_warp, iss_quarter, new_register};

      // oldest requesting collector wins
      for (c = 0; c < N; c = c + 1) begin : g_requester
        wire [N-1:0] older_requests;
        assign requesters[c] = col_request[4*c + k];
        for (j = 0; j < N; j = j + 1) begin : g_other
          if (j == c) begin : g_self
            assign older_requests[j] = 1'b0;
          end else begin : g_pair
            assign older_requests[j] = col_request[4*j + k] & older[N*j + c];
          end
        end
        assign granted[c] = requesters[c] & reads_allowed[k] & ~|older_requests;
        assign col_grant[4*c + k] = granted[c];
      end

      assign old_request[k] = |requesters;
      assign any_read[k] = old_request[k] | new_request[k];

      // a forced or pending merge write takes the bank ahead of every read
      assign reads_allowed[k] = ~rmw_write[k] & ~queue_forced[k];
      assign bank_open[k] = ~old_request[k] & reads_allowed[k];
      assign new_grant[k] = new_request[k] & bank_open[k];

      // a half with mixed mask bits is read and merged first
      assign mask_low = queue_mask[8*k +: 4];
      assign mask_high = queue_mask[8*k + 4 +: 4];
      assign mixed_low = (|mask_low) & ~(&mask_low);
      assign mixed_high = (|mask_high) & ~(&mask_high);
      assign rmw_needed[k] = mixed_low | mixed_high;
      assign write_start[k] = ~rmw_write[k] & queue_valid[k] & (queue_forced[k] | ~any_read[k]);

      assign bank_read[k] = reads_allowed[k] & any_read[k];
      assign bank_rmw_read[k] = write_start[k] & rmw_needed[k];
      assign bank_write[k] = rmw_write[k] | (write_start[k] & ~rmw_needed[k]);
      assign bank_merge[k] = rmw_write[k];
      assign queue_pop[k] = bank_write[k];

      // row address, an or-tree over the one-hot grant
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_row_bit
        wire [N-1:0] row_bit;
        for (c = 0; c < N; c = c + 1) begin : g_collector
          assign row_bit[c] = col_request_row[32*c + 8*k + bit_index];
        end
        assign old_row[bit_index] = |(granted & row_bit);
      end
      assign head_row = queue_row[8*k +: 8];
      assign bank_address[8*k +: 8] = old_row | ({8{new_grant[k]}} & new_row) | ({8{rmw_write[k] | write_start[k]}} & head_row);
    end
  endgenerate

  // sources of the new op read now: its bank is open and no earlier source
  // holds that bank for another register; a repeated source rides along
  assign new_open[0] = |(bank_open & new_bank[3:0]);
  assign new_open[1] = |(bank_open & new_bank[7:4]);
  assign new_open[2] = |(bank_open & new_bank[11:8]);
  assign same_ab = iss_src_a[1:0] == iss_src_b[1:0];
  assign same_ac = iss_src_a[1:0] == iss_src_c[1:0];
  assign same_bc = iss_src_b[1:0] == iss_src_c[1:0];
  assign new_served[0] = new_read[0] & new_open[0];
  assign new_served[1] = new_read[1] & new_open[1] & (new_duplicate[0] | ~(new_read[0] & same_ab));
  assign new_served[2] = new_read[2] & new_open[2]
                       & (new_duplicate[1] | (~(new_read[0] & same_ac) & (new_duplicate[2] | ~(new_read[1] & same_bc))));

  // second cycle of a read-modify-write
  always @(posedge core_clk) begin
    if (!rst_n)
      rmw_write <= 4'b0000;
    else
      rmw_write <= bank_rmw_read;
  end

  // write reports, one cycle after the macro takes the write
  integer b;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      wr_done <= 4'b0000;
    end else begin
      wr_done <= bank_write;
    end
  end

  always @(posedge core_clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      wr_done_warp[3*b +: 3] <= queue_row[8*b + 5 +: 3];
      wr_done_dst[5*b +: 5] <= {queue_row[8*b +: 3], queue_dst_low[2*b +: 2]};
    end
  end

endmodule
