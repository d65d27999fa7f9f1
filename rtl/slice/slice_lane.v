module slice_lane (
  input [18:0] operation,
  input [31:0] a,
  input [31:0] b,
  input [31:0] c,
  input [29:0] imm,
  input [31:0] pc_plus_one,
  input [31:0] tid,
  input [3:0] block_generate,
  input [3:0] block_propagate,
  input top_generate,
  input top_propagate,
  output [31:0] result
);

  wire select_sum;
  wire subtract;
  wire use_imm;
  wire select_and;
  wire select_or;
  wire select_xor;
  wire select_shl;
  wire select_shr;
  wire select_sra;
  wire select_slt;
  wire select_sltu;
  wire select_seq;
  wire select_sel;
  wire select_imm;
  wire select_tid;
  wire branch_nonzero;
  wire branch_less;
  wire target_c;
  wire select_pc;
  wire [31:0] imm_signed;
  wire [31:0] imm_target;
  wire [31:0] addend;
  wire [31:0] bit_propagate;
  wire [32:0] carry;
  wire [32:0] sum;
  wire less_signed;
  wire less_unsigned;
  wire equal;
  wire taken;
  wire [31:0] next_pc;
  wire [31:0] selected;
  wire [31:0] a_reversed;
  wire [31:0] shift_input;
  wire fill;
  wire [31:0] shift_by_1;
  wire [31:0] shift_by_2;
  wire [31:0] shift_by_4;
  wire [31:0] shift_by_8;
  wire [31:0] shifted;
  wire [31:0] shifted_reversed;

  assign {select_sum, subtract, use_imm, select_and, select_or, select_xor, select_shl, select_shr, select_sra,
          select_slt, select_sltu, select_seq, select_sel, select_imm, select_tid, branch_nonzero, branch_less,
          target_c, select_pc} = operation;

  assign imm_signed = {{2{imm[29]}}, imm};
  assign imm_target = {2'b00, imm};

  // adder, shared by add, subtract and the compares
  assign addend = subtract ? ~b : (use_imm ? imm_signed : b);
  assign bit_propagate = a ^ addend;

  // the byte carries were formed in the dispatch cycle, only the carries
  // inside each byte are left for this one; bit 31 takes its carry from
  // the span of bits 24 to 30, also formed ahead, for the compares
  genvar block;
  genvar position;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      wire [7:0] block_carry;
      if (block == 0) begin : g_first
        assign block_carry[0] = subtract;
      end else begin : g_next
        assign block_carry[0] = block_generate[block-1] | (block_propagate[block-1] & g_block[block-1].block_carry[0]);
      end
      if (block < 3) begin : g_inside
        wire [6:0] bit_generate;
        assign bit_generate = a[8*block +: 7] & addend[8*block +: 7];
        for (position = 0; position < 7; position = position + 1) begin : g_position
          assign block_carry[position+1] = bit_generate[position]
                                         | (bit_propagate[8*block + position] & block_carry[position]);
        end
      end else begin : g_top
        wire [5:0] bit_generate;
        assign bit_generate = a[8*block +: 6] & addend[8*block +: 6];
        for (position = 0; position < 6; position = position + 1) begin : g_position
          assign block_carry[position+1] = bit_generate[position]
                                         | (bit_propagate[8*block + position] & block_carry[position]);
        end
        assign block_carry[7] = top_generate | (top_propagate & block_carry[0]);
      end
      assign carry[8*block +: 8] = block_carry;
    end
  endgenerate

  assign carry[32] = block_generate[3] | (block_propagate[3] & g_block[3].block_carry[0]);
  assign sum = {carry[32], bit_propagate ^ carry[31:0]};
  assign less_signed = (a[31] ^ b[31]) ? a[31] : sum[31];
  assign less_unsigned = ~sum[32];
  assign equal = a == b;

  // next pc
  assign taken = (branch_nonzero & (a != 32'd0)) | (branch_less & less_signed);
  assign next_pc = taken ? (target_c ? c : imm_target) : pc_plus_one;

  assign selected = c != 32'd0 ? a : b;

  // one right shifter serves all three shifts, a left shift runs bit-reversed
  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_reverse
      assign a_reversed[i] = a[31 - i];
      assign shifted_reversed[i] = shifted[31 - i];
    end
  endgenerate

  assign shift_input = select_shl ? a_reversed : a;
  assign fill = select_sra & a[31];
  assign shift_by_1 = b[0] ? {fill, shift_input[31:1]} : shift_input;
  assign shift_by_2 = b[1] ? {{2{fill}}, shift_by_1[31:2]} : shift_by_1;
  assign shift_by_4 = b[2] ? {{4{fill}}, shift_by_2[31:4]} : shift_by_2;
  assign shift_by_8 = b[3] ? {{8{fill}}, shift_by_4[31:8]} : shift_by_4;
  assign shifted = b[4] ? {{16{fill}}, shift_by_8[31:16]} : shift_by_8;

  assign result = ({32{select_sum}} & sum[31:0])
                | ({32{select_and}} & (a & b))
                | ({32{select_or}} & (a | b))
                | ({32{select_xor}} & (a ^ b))
                | ({32{select_shl}} & shifted_reversed)
                | ({32{select_shr | select_sra}} & shifted)
                | {31'd0, select_slt & less_signed}
                | {31'd0, select_sltu & less_unsigned}
                | {31'd0, select_seq & equal}
                | ({32{select_sel}} & selected)
                | ({32{select_imm}} & imm_signed)
                | ({32{select_tid}} & tid)
                | ({32{select_pc}} & next_pc);

endmodule
