module slice_lanes (
  input core_clk,
  input rst_n,
  input scan_en,
  input [2:0] cfg_slice_id,
  input dispatch,
  input [5:0] dispatch_opcode,
  input [2:0] dispatch_warp,
  input [1:0] dispatch_quarter,
  input [4:0] dispatch_dst,
  input [7:0] dispatch_mask,
  input dispatch_write,
  input [29:0] dispatch_imm,
  input [31:0] dispatch_link,
  input [767:0] dispatch_operand,
  input dispatch_subtract,
  input dispatch_add_immediate,
  output out_write,
  output reg [2:0] out_warp,
  output reg [1:0] out_quarter,
  output reg [4:0] out_dst,
  output reg [7:0] out_mask,
  output reg [1:0] out_bank,
  output [255:0] out_data,
  output pc_valid,
  output [2:0] pc_warp,
  output [1:0] pc_quarter,
  output [255:0] pc_next,
  output idle
);

  wire [5:0] op;
  wire [18:0] operation;
  wire control_op;
  wire input_clk;
  wire output_clk;
  wire [255:0] result;
  wire [31:0] block_generate;
  wire [31:0] block_propagate;
  wire [7:0] top_generate;
  wire [7:0] top_propagate;

  reg in_valid;
  reg [18:0] in_operation;
  reg [31:0] in_block_generate;
  reg [31:0] in_block_propagate;
  reg [7:0] in_top_generate;
  reg [7:0] in_top_propagate;
  reg in_control;
  reg in_jump;
  reg in_write;
  reg [2:0] in_warp;
  reg [1:0] in_quarter;
  reg [4:0] in_dst;
  reg [1:0] in_bank;
  reg [7:0] in_mask;
  reg [29:0] in_imm;
  reg [31:0] in_link;
  reg [767:0] in_operand;

  reg out_valid;
  reg out_control;
  reg out_jump;
  reg out_write_enable;
  reg [255:0] out_result;
  reg [31:0] out_link;

  // opcode decode ahead of the lane input register
  assign op = dispatch_opcode;
  assign operation = {
    (op == 6'h01) | (op == 6'h02) | (op == 6'h0D),
    (op == 6'h02) | (op == 6'h09) | (op == 6'h0A) | (op == 6'h11) | (op == 6'h12),
    (op == 6'h0D),
    (op == 6'h03),
    (op == 6'h04),
    (op == 6'h05),
    (op == 6'h06),
    (op == 6'h07),
    (op == 6'h08),
    (op == 6'h09),
    (op == 6'h0A),
    (op == 6'h0B),
    (op == 6'h0C),
    (op == 6'h0E),
    (op == 6'h0F),
    (op == 6'h10),
    (op == 6'h11) | (op == 6'h12),
    (op == 6'h12),
    control_op
  };
  assign control_op = (op == 6'h10) | (op == 6'h11) | (op == 6'h12) | (op == 6'h13) | (op == 6'h15) | (op == 6'h16);

  // byte carries of each lane's adder, formed a cycle ahead
  genvar t;
  genvar block;
  genvar position;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_ahead
      wire [31:0] b;
      wire [31:0] addend;
      wire [31:0] bit_generate;
      wire [31:0] bit_propagate;
      assign b = dispatch_operand[256 + 32*t +: 32];
      assign addend = dispatch_subtract ? ~b : (dispatch_add_immediate ? {{2{dispatch_imm[29]}}, dispatch_imm} : b);
      assign bit_generate = dispatch_operand[32*t +: 32] & addend;
      assign bit_propagate = dispatch_operand[32*t +: 32] ^ addend;
      for (block = 0; block < 4; block = block + 1) begin : g_block
        wire [7:0] span;
        assign span[0] = bit_generate[8*block];
        for (position = 1; position < 8; position = position + 1) begin : g_position
          assign span[position] = bit_generate[8*block + position] | (bit_propagate[8*block + position] & span[position-1]);
        end
        assign block_generate[4*t + block] = span[7];
        assign block_propagate[4*t + block] = &bit_propagate[8*block +: 8];
      end
      assign top_generate[t] = g_block[3].span[6];
      assign top_propagate[t] = &bit_propagate[30:24];
    end
  endgenerate

  // lane input register
  clock_gate u_input_gate (
    .clk(core_clk),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always @(posedge input_clk) begin
    in_operation <= operation;
    in_block_generate <= block_generate;
    in_block_propagate <= block_propagate;
    in_top_generate <= top_generate;
    in_top_propagate <= top_propagate;
    in_control <= control_op;
    in_jump <= op == 6'h12;
    in_write <= dispatch_write;
    in_warp <= dispatch_warp;
    in_quarter <= dispatch_quarter;
    in_dst <= dispatch_dst;
    in_bank <= dispatch_dst[1:0] + dispatch_warp[1:0] + dispatch_quarter;
    in_mask <= dispatch_mask;
    in_imm <= dispatch_imm;
    in_link <= dispatch_link;
    in_operand <= dispatch_operand;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= dispatch;
  end

  // eight lanes
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_lane
      wire [31:0] tid;
      assign tid = {21'd0, cfg_slice_id, in_warp, in_quarter, t[2:0]};
      slice_lane u_lane (
        .operation(in_operation),
        .a(in_operand[32*t +: 32]),
        .b(in_operand[256 + 32*t +: 32]),
        .c(in_operand[512 + 32*t +: 32]),
        .imm(in_imm),
        .pc_plus_one(in_link),
        .tid(tid),
        .block_generate(in_block_generate[4*t +: 4]),
        .block_propagate(in_block_propagate[4*t +: 4]),
        .top_generate(in_top_generate[t]),
        .top_propagate(in_top_propagate[t]),
        .result(result[32*t +: 32])
      );
    end
  endgenerate

  // lane output register
  clock_gate u_output_gate (
    .clk(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    out_control <= in_control;
    out_jump <= in_jump;
    out_write_enable <= in_write;
    out_warp <= in_warp;
    out_quarter <= in_quarter;
    out_dst <= in_dst;
    out_bank <= in_bank;
    out_mask <= in_mask;
    out_result <= result;
    out_link <= in_link;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // JLT writes its link and reports its next PCs
  assign out_write = out_valid & out_write_enable;
  assign out_data = out_jump ? {8{out_link}} : out_result;

  assign pc_valid = out_valid & out_control;
  assign pc_warp = out_warp;
  assign pc_quarter = out_quarter;
  assign pc_next = out_result;

  assign idle = ~in_valid & ~out_valid;

endmodule
