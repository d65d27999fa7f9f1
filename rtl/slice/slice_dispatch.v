module slice_dispatch #(
  parameter NUM_COLLECTORS = 4
) (
  input [NUM_COLLECTORS-1:0] dispatch_select,
  input [6*NUM_COLLECTORS-1:0] col_opcode,
  input [3*NUM_COLLECTORS-1:0] col_warp,
  input [2*NUM_COLLECTORS-1:0] col_quarter,
  input [5*NUM_COLLECTORS-1:0] col_dst,
  input [8*NUM_COLLECTORS-1:0] col_mask,
  input [3*NUM_COLLECTORS-1:0] col_read,
  input [NUM_COLLECTORS-1:0] col_write,
  input [NUM_COLLECTORS-1:0] col_to_mp,
  input [30*NUM_COLLECTORS-1:0] col_imm,
  input [32*NUM_COLLECTORS-1:0] col_link,
  input [768*NUM_COLLECTORS-1:0] col_operand,
  output lane_dispatch,
  output mp_dispatch,
  output [5:0] opcode,
  output [2:0] warp,
  output [1:0] quarter,
  output [4:0] dst,
  output [7:0] mask,
  output [2:0] read,
  output write,
  output [29:0] imm,
  output [31:0] link,
  output [767:0] operand,
  output subtract,
  output add_immediate
);

  localparam N = NUM_COLLECTORS;
  localparam INFO = 6 + 3 + 2 + 5 + 8 + 3 + 1 + 1 + 30 + 32;

  wire [INFO-1:0] info [0:N-1];
  wire [INFO-1:0] info_term [0:N-1];
  wire [767:0] operand_term [0:N-1];
  wire [1:0] mode_term [0:N-1];
  wire to_mp;

  // one-hot select of the dispatching collector
  genvar c;
  generate
    for (c = 0; c < N; c = c + 1) begin : g_collector
      assign info[c] = {col_opcode[6*c +: 6], col_warp[3*c +: 3], col_quarter[2*c +: 2], col_dst[5*c +: 5],
                        col_mask[8*c +: 8], col_read[3*c +: 3], col_write[c], col_to_mp[c], col_imm[30*c +: 30],
                        col_link[32*c +: 32]};
      // adder controls decoded ahead of the select, for the lanes' carries
      wire [5:0] op;
      wire [1:0] mode;
      assign op = col_opcode[6*c +: 6];
      assign mode = {(op == 6'h02) | (op == 6'h09) | (op == 6'h0A) | (op == 6'h11) | (op == 6'h12), op == 6'h0D};
      if (c == 0) begin : g_first
        assign mode_term[c] = {2{dispatch_select[c]}} & mode;
        assign info_term[c] = {INFO{dispatch_select[c]}} & info[c];
        assign operand_term[c] = {768{dispatch_select[c]}} & col_operand[768*c +: 768];
      end else begin : g_next
        assign mode_term[c] = mode_term[c-1] | ({2{dispatch_select[c]}} & mode);
        assign info_term[c] = info_term[c-1] | ({INFO{dispatch_select[c]}} & info[c]);
        assign operand_term[c] = operand_term[c-1] | ({768{dispatch_select[c]}} & col_operand[768*c +: 768]);
      end
    end
  endgenerate

  assign {opcode, warp, quarter, dst, mask, read, write, to_mp, imm, link} = info_term[N-1];
  assign operand = operand_term[N-1];
  assign {subtract, add_immediate} = mode_term[N-1];
  assign mp_dispatch = to_mp;
  assign lane_dispatch = (|dispatch_select) & ~to_mp;

endmodule
