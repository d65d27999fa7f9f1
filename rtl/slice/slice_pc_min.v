module slice_pc_min (
  input core_clk,
  input rst_n,
  input scan_en,

  input in_valid,
  input [2:0] in_warp,
  input [1:0] in_quarter,
  input [255:0] in_row,
  input [31:0] in_prefetch_pc,

  input [255:0] exclude,

  input kill_valid,
  input [2:0] kill_warp,

  output reg out_valid,
  output reg [2:0] out_warp,
  output reg [1:0] out_quarter,
  output reg [31:0] out_min,
  output reg [7:0] out_equal,
  output reg out_prefetch,

  output [2:0] stage_warp,
  output busy
);

  reg first_valid;
  reg [2:0] first_warp;
  reg [1:0] first_quarter;
  reg [255:0] first_value;
  reg [55:0] first_less;
  reg [55:0] first_same;
  reg [7:0] first_prefetch;

  wire value_clk;
  wire [55:0] less;
  wire [55:0] same;
  wire [27:0] pair_less;
  wire [27:0] pair_same;
  wire [7:0] prefetch;
  wire [7:0] excluded;
  wire [7:0] win;
  wire [31:0] chosen [0:8];
  wire [7:0] equal [0:8];
  wire [8:0] prefetch_hit;
  wire [7:0] row_equal;
  wire [31:0] row_min;

  // unsigned compare and equality as a balanced tree; a subtractor here is mapped as a ripple chain
  function [1:0] compare16;
    input [15:0] a;
    input [15:0] b;
    reg [15:0] lt1;
    reg [15:0] eq1;
    reg [7:0] lt2;
    reg [7:0] eq2;
    reg [3:0] lt3;
    reg [3:0] eq3;
    reg [1:0] lt4;
    reg [1:0] eq4;
    integer i;
    begin
      lt1 = ~a & b;
      eq1 = ~(a ^ b);
      for (i = 0; i < 8; i = i + 1) begin
        lt2[i] = lt1[2*i+1] | (eq1[2*i+1] & lt1[2*i]);
        eq2[i] = eq1[2*i+1] & eq1[2*i];
      end
      for (i = 0; i < 4; i = i + 1) begin
        lt3[i] = lt2[2*i+1] | (eq2[2*i+1] & lt2[2*i]);
        eq3[i] = eq2[2*i+1] & eq2[2*i];
      end
      for (i = 0; i < 2; i = i + 1) begin
        lt4[i] = lt3[2*i+1] | (eq3[2*i+1] & lt3[2*i]);
        eq4[i] = eq3[2*i+1] & eq3[2*i];
      end
      compare16 = {lt4[1] | (eq4[1] & lt4[0]), eq4[1] & eq4[0]};
    end
  endfunction

  assign busy = first_valid | out_valid;
  assign stage_warp = first_warp;

  // stage 1: every pair compared, each half on its own
  // The halves are joined in stage 2, beside the exclusion select, to keep the lane row's
  // active-mask select and a full 32-bit compare out of one cycle.
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_first
      assign prefetch[i] = (in_row[32*i +: 32] == in_prefetch_pc);
      for (j = i + 1; j < 8; j = j + 1) begin : g_pair
        localparam integer PAIR = i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
        assign {less[2*PAIR], same[2*PAIR]} = compare16(in_row[32*i +: 16], in_row[32*j +: 16]);
        assign {less[2*PAIR+1], same[2*PAIR+1]} = compare16(in_row[32*i+16 +: 16], in_row[32*j+16 +: 16]);
      end
    end
  endgenerate

  clock_gate u_value_gate (
    .clk(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always @(posedge value_clk) begin
    first_value <= in_row;
    first_less <= less;
    first_same <= same;
    first_prefetch <= prefetch;
    first_warp <= in_warp;
    first_quarter <= in_quarter;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid & ~(kill_valid & (kill_warp == in_warp));
    end
  end

  // stage 2: excluded threads drop out, the lowest index wins a tie
  generate
    for (i = 0; i < 28; i = i + 1) begin : g_join
      assign pair_less[i] = first_less[2*i+1] | (first_same[2*i+1] & first_less[2*i]);
      assign pair_same[i] = first_same[2*i+1] & first_same[2*i];
    end
  endgenerate

  wire [31:0] excluded_warp;

  reg [31:0] excluded_pick;
  integer k;

  always @(*) begin
    excluded_pick = 32'd0;
    for (k = 0; k < 8; k = k + 1) begin
      excluded_pick = excluded_pick | (exclude[32*k +: 32] & {32{first_warp == k[2:0]}});
    end
  end

  assign excluded_warp = excluded_pick;
  assign excluded = (first_quarter == 2'd0) ? excluded_warp[7:0]
                  : (first_quarter == 2'd1) ? excluded_warp[15:8]
                  : (first_quarter == 2'd2) ? excluded_warp[23:16] : excluded_warp[31:24];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_win
      wire [7:0] beat;
      wire [7:0] tie;
      for (j = 0; j < 8; j = j + 1) begin : g_against
        if (j == i) begin : g_self
          assign beat[j] = 1'b1;
          assign tie[j] = 1'b1;
        end else if (j > i) begin : g_above
          localparam integer PAIR = i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
          assign beat[j] = excluded[j] | pair_less[PAIR] | pair_same[PAIR];
          assign tie[j] = pair_same[PAIR];
        end else begin : g_below
          localparam integer PAIR = j * 7 - (j * (j - 1)) / 2 + (i - j - 1);
          assign beat[j] = excluded[j] | ~(pair_less[PAIR] | pair_same[PAIR]);
          assign tie[j] = pair_same[PAIR];
        end
      end
      assign win[i] = ~excluded[i] & (&beat);
      assign chosen[i + 1] = chosen[i] | ({32{win[i]}} & first_value[32*i +: 32]);
      assign equal[i + 1] = equal[i] | ({8{win[i]}} & tie);
      assign prefetch_hit[i + 1] = prefetch_hit[i] | (win[i] & first_prefetch[i]);
    end
  endgenerate

  assign chosen[0] = 32'd0;
  assign equal[0] = 8'd0;
  assign prefetch_hit[0] = 1'b0;
  assign row_min = (|win) ? chosen[8] : 32'hFFFFFFFF;
  assign row_equal = equal[8] & ~excluded;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_warp <= 3'd0;
      out_quarter <= 2'd0;
      out_min <= 32'hFFFFFFFF;
      out_equal <= 8'd0;
      out_prefetch <= 1'b0;
    end else begin
      out_valid <= first_valid & ~(kill_valid & (kill_warp == first_warp));
      if (first_valid) begin
        out_warp <= first_warp;
        out_quarter <= first_quarter;
        out_min <= row_min;
        out_equal <= row_equal;
        out_prefetch <= prefetch_hit[8];
      end
    end
  end

endmodule
