module slice_scoreboard (
  input core_clk,
  input rst_n,

  input count_up,
  input [2:0] count_up_warp,
  input [1:0] count_up_quarter,
  input [4:0] count_up_dst,

  input [3:0] wr_done,
  input [11:0] wr_done_warp,
  input [19:0] wr_done_dst,

  output reg [255:0] busy,
  output reg clear
);

  // The count of rows still to be written is kept as one bit per quarter row.
  // A row of warp w, register r and quarter q lies in bank (r[1:0] + w[1:0] + q) mod 4,
  // so each bank's write retires a known quarter of the register it names.
  wire [3:0] pending [0:255];

  wire [7:0] up_warp;
  wire [31:0] up_dst;
  wire [3:0] up_quarter;
  wire [7:0] done_warp [0:3];
  wire [31:0] done_dst [0:3];

  // The warp numbers have no reset, so the one-hot is gated by the request
  // rather than shifted from it; a shift by an unknown amount would leave
  // the counts unknown after reset in a four-state simulation.
  assign up_warp = count_up ? 8'd1 << count_up_warp : 8'd0;
  assign up_dst = 32'd1 << count_up_dst;
  assign up_quarter = 4'd1 << count_up_quarter;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign done_warp[b] = wr_done[b] ? 8'd1 << wr_done_warp[3*b +: 3] : 8'd0;
      assign done_dst[b] = 32'd1 << wr_done_dst[5*b +: 5];
    end
  endgenerate

  genvar r;
  genvar q;
  generate
    for (r = 0; r < 256; r = r + 1) begin : g_register
      reg [3:0] pending_value;
      wire up;
      wire [3:0] set;
      wire [3:0] written;
      wire [3:0] next;

      assign up = up_warp[r / 32] & up_dst[r % 32];
      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        localparam integer BANK = (r % 4 + (r / 32) % 4 + q) % 4;
        assign set[q] = up & up_quarter[q];
        assign written[q] = done_warp[BANK][r / 32] & done_dst[BANK][r % 32];
      end
      assign next = (pending[r] & ~written) | set;
      assign pending[r] = pending_value;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          pending_value <= 4'd0;
          busy[r] <= 1'b0;
        end else begin
          pending_value <= next;
          busy[r] <= |next;
        end
      end

      // no row written that was not counted, none counted twice
      // The checks start once rst_n has been low for 16 cycles in a row, the
      // shortest reset that the specification allows. Simulation begins with
      // registers at random, and above the partition the top's reset pipeline
      // starts at random too, so rst_n can fall for a few cycles and rise
      // again before the first reset comes down it.
      reg [4:0] reset_cycles = 5'd0;

      always @(posedge core_clk) begin
        if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
        if (rst_n && reset_cycles == 5'd16) begin
          assert ((written & ~pending[r]) == 4'd0);
          assert ((set & pending[r] & ~written) == 4'd0);
        end
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= ~|busy;
    end
  end

endmodule
