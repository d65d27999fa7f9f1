module slice_collector (
  input core_clk,
  input rst_n,
  input scan_en,
  input allocate,
  input [2:0] iss_warp,
  input [1:0] iss_quarter,
  input [7:0] iss_mask,
  input [5:0] iss_opcode,
  input [4:0] iss_dst,
  input [4:0] iss_src_a,
  input [4:0] iss_src_b,
  input [4:0] iss_src_c,
  input [2:0] iss_read,
  input iss_write,
  input iss_to_mp,
  input [29:0] iss_imm,
  input [31:0] iss_link,
  input [11:0] new_bank,
  input [2:0] new_duplicate,
  input [2:0] new_served,
  input [3:0] grant,
  input dispatch,
  input [767:0] operand_in,
  output reg valid,
  output ready_next,
  output [3:0] request,
  output [31:0] request_row,
  output [2:0] unread,
  output reg [11:0] slot_bank,
  output [767:0] operand,
  output reg [2:0] warp,
  output reg [1:0] quarter,
  output reg [7:0] mask,
  output reg [5:0] opcode,
  output reg [4:0] dst,
  output [14:0] src,
  output reg [2:0] read,
  output reg write,
  output reg to_mp,
  output reg [29:0] imm,
  output reg [31:0] link,
  output lane_write,
  output reg [3:0] dst_bank
);

  reg [4:0] src_a;
  reg [4:0] src_b;
  reg [4:0] src_c;
  reg [2:0] duplicate;
  reg [2:0] pending;
  reg [2:0] inflight;
  reg [255:0] operand_a;
  reg [255:0] operand_b;
  reg [255:0] operand_c;
  wire info_clk;
  wire [2:0] slot_clk;
  wire [2:0] leader;
  wire [2:0] live;
  wire [3:0] choose_a;
  wire [3:0] choose_b;
  wire [3:0] choose_c;
  wire [2:0] served_leader;
  wire [2:0] served;

  // op fields, loaded at allocation
  clock_gate u_info_gate (
    .clk(core_clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(info_clk)
  );

  always @(posedge info_clk) begin
    warp <= iss_warp;
    quarter <= iss_quarter;
    mask <= iss_mask;
    opcode <= iss_opcode;
    dst <= iss_dst;
    src_a <= iss_src_a;
    src_b <= iss_src_b;
    src_c <= iss_src_c;
    read <= iss_read;
    write <= iss_write;
    to_mp <= iss_to_mp;
    imm <= iss_imm;
    link <= iss_link;
    slot_bank <= new_bank;
    duplicate <= new_duplicate;
    dst_bank <= 4'b0001 << (iss_dst[1:0] + iss_warp[1:0] + iss_quarter);
  end

  assign src = {src_c, src_b, src_a};
  assign lane_write = write & ~to_mp;

  // read requests, one leader slot per bank
  assign leader = {~(duplicate[1] | duplicate[2]), ~duplicate[0], 1'b1};
  assign live = pending & leader;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [2:0] row_register;
      assign choose_a[k] = live[0] & slot_bank[k];
      assign choose_b[k] = live[1] & slot_bank[4 + k] & ~choose_a[k];
      assign choose_c[k] = live[2] & slot_bank[8 + k] & ~choose_a[k] & ~choose_b[k];
      assign request[k] = |(live & {slot_bank[8 + k], slot_bank[4 + k], slot_bank[k]});
      assign row_register = ({3{choose_a[k]}} & src_a[4:2]) | ({3{choose_b[k]}} & src_b[4:2]) | ({3{choose_c[k]}} & src_c[4:2]);
      assign request_row[8*k +: 8] = {warp, quarter, row_register};
    end
  endgenerate

  // a granted leader also serves the slots that name the same register
  assign served_leader[0] = |(grant & choose_a);
  assign served_leader[1] = |(grant & choose_b);
  assign served_leader[2] = |(grant & choose_c);
  assign served[0] = served_leader[0];
  assign served[1] = served_leader[1] | (duplicate[0] & served_leader[0]);
  assign served[2] = served_leader[2] | (duplicate[1] & served_leader[0]) | (duplicate[2] & served_leader[1]);

  assign unread = pending;
  assign ready_next = valid & ~dispatch & ~|pending;

  // collector state
  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      pending <= 3'b000;
      inflight <= 3'b000;
    end else if (allocate) begin
      valid <= 1'b1;
      pending <= iss_read & ~new_served;
      inflight <= new_served;
    end else begin
      if (dispatch)
        valid <= 1'b0;
      pending <= pending & ~served;
      inflight <= served;
    end
  end

  // operand registers, loaded from the crossbar the cycle after the grant
  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      clock_gate u_slot_gate (
        .clk(core_clk),
        .enable(inflight[s]),
        .test_enable(scan_en),
        .gated_clk(slot_clk[s])
      );
    end
  endgenerate

  always @(posedge slot_clk[0]) begin
    operand_a <= operand_in[255:0];
  end

  always @(posedge slot_clk[1]) begin
    operand_b <= operand_in[511:256];
  end

  always @(posedge slot_clk[2]) begin
    operand_c <= operand_in[767:512];
  end

  assign operand = {operand_c, operand_b, operand_a};

endmodule
