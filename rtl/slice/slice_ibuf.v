module slice_ibuf (
  input core_clk,
  input rst_n,
  input scan_en,

  input op0_valid,
  input [95:0] op0_data,
  input op1_valid,
  input [95:0] op1_data,

  input req_valid,
  input [2:0] req_warp,
  input req_entry,
  input [31:0] req_pc,

  input [7:0] retire_hot,

  input launch_valid,
  input [2:0] launch_warp,

  input live_valid,
  input [2:0] live_warp,
  input live_entry,
  input live_in,

  input [7:0] warp_gen,

  output [7:0] head_ready,
  output [7:0] head,
  output [703:0] head_op,
  output [87:0] head_kind,
  output [15:0] entry_reserved,
  output [511:0] entry_pc,
  output [7:0] free_any,
  output [7:0] free_slot,
  output reg [7:0] head_new,
  output pending_any
);

  localparam FREE = 2'd0;
  localparam PENDING = 2'd1;
  localparam FULL = 2'd2;

  wire [1:0] state [0:15];
  wire [15:0] live;
  reg [7:0] head_pointer;
  reg [7:0] field_pointer;
  reg [7:0] kind_pointer;
  reg [7:0] register_pointer;

  // op fields, written when the op arrives
  wire [15:0] op_gen;
  wire [895:0] op_bits;
  wire [175:0] kind;

  wire [10:0] port_kind [0:1];
  wire [95:0] port_data [0:1];
  wire [15:0] write_port0;
  wire [15:0] write_port1;
  wire [15:0] write_request;
  wire [7:0] head_drop;
  wire [7:0] head_free;

  assign port_data[0] = op0_data;
  assign port_data[1] = op1_data;

  // decode
  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_decode
      slice_decode u_decode (
        .opcode(port_data[p][55:50]),
        .kind(port_kind[p])
      );
    end
  endgenerate

  // entry writes
  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      localparam [3:0] INDEX = e;
      wire pc_clk;
      wire op_clk;
      reg [31:0] pc_value;
      reg gen_value;
      reg [55:0] bits_value;
      reg [10:0] kind_value;

      assign write_port0[e] = op0_valid & (op0_data[92:89] == INDEX);
      assign write_port1[e] = op1_valid & (op1_data[92:89] == INDEX);
      assign write_request[e] = req_valid & ({req_warp, req_entry} == INDEX);

      // the request fixes the PC; the op's own PC must match it
      clock_gate u_pc_gate (
        .clk(core_clk),
        .enable(write_request[e]),
        .test_enable(scan_en),
        .gated_clk(pc_clk)
      );

      always @(posedge pc_clk) begin
        pc_value <= req_pc;
      end

      clock_gate u_op_gate (
        .clk(core_clk),
        .enable(write_port0[e] | write_port1[e]),
        .test_enable(scan_en),
        .gated_clk(op_clk)
      );

      always @(posedge op_clk) begin
        gen_value <= write_port0[e] ? op0_data[88] : op1_data[88];
        bits_value <= write_port0[e] ? op0_data[55:0] : op1_data[55:0];
        kind_value <= write_port0[e] ? port_kind[0] : port_kind[1];
      end

      // entry state and the PC rule's live bit
      reg [1:0] state_value;
      reg live_value;

      assign state[e] = state_value;
      assign live[e] = live_value;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          state_value <= FREE;
          live_value <= 1'b0;
        end else begin
          if (write_request[e]) begin
            state_value <= PENDING;
          end else if (write_port0[e] | write_port1[e]) begin
            state_value <= FULL;
          end else if (head_free[e / 2] & (head_pointer[e / 2] == INDEX[0])) begin
            state_value <= FREE;
          end

          if (launch_valid & (launch_warp == INDEX[3:1])) begin
            live_value <= 1'b0;
          end else if (write_request[e]) begin
            live_value <= 1'b1;
          end else if (live_valid & ({live_warp, live_entry} == INDEX)) begin
            live_value <= live_in;
          end
        end
      end

      assign entry_reserved[e] = (state[e] != FREE);
      assign entry_pc[32*e +: 32] = pc_value;
      assign op_gen[e] = gen_value;
      assign op_bits[56*e +: 56] = bits_value;
      assign kind[11*e +: 11] = kind_value;
    end
  endgenerate

  // head of each warp
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_warp
      localparam [2:0] WARP = w;
      wire [3:0] head_index;
      wire [3:0] ready_index;
      wire [3:0] other_index;
      wire head_full;
      wire head_match;
      wire head_relive;
      wire other_written;
      wire [31:0] head_pc;
      wire [55:0] head_bits;
      wire [55:0] even_bits;
      wire [55:0] odd_bits;

      assign head_index = {WARP, head_pointer[w]};
      assign ready_index = {WARP, kind_pointer[w]};
      assign other_index = {WARP, ~head_pointer[w]};
      assign other_written = write_port0[other_index] | write_port1[other_index];
      assign head_full = (state[ready_index] == FULL);
      assign head_match = live[ready_index] & (op_gen[ready_index] == warp_gen[w]);
      // The head pointer is kept in four copies of equal value. The kind and readiness, the register
      // and barrier fields, and the fields that only reach the issue register each take their own,
      // so that no copy drives more than a few dozen loads at the head of the issue checks.
      assign head_pc = field_pointer[w] ? entry_pc[64*w+32 +: 32] : entry_pc[64*w +: 32];
      assign even_bits = op_bits[112*w +: 56];
      assign odd_bits = op_bits[112*w+56 +: 56];
      assign head_bits[55:50] = field_pointer[w] ? odd_bits[55:50] : even_bits[55:50];
      assign head_bits[49:30] = register_pointer[w] ? odd_bits[49:30] : even_bits[49:30];
      assign head_bits[29:4] = field_pointer[w] ? odd_bits[29:4] : even_bits[29:4];
      assign head_bits[3:0] = register_pointer[w] ? odd_bits[3:0] : even_bits[3:0];
      assign head_kind[11*w +: 11] = kind_pointer[w] ? kind[22*w+11 +: 11] : kind[22*w +: 11];
      assign head_ready[w] = head_full & head_match;
      // a capture that takes the head as its prefetch hit sets the live bit in this cycle, and
      // the entry must then stay, since the fetch unit counts its op as present
      assign head_relive = live_valid & live_in & ({live_warp, live_entry} == ready_index);
      assign head_drop[w] = head_full & ~head_match & ~head_relive;
      assign head_free[w] = head_drop[w] | retire_hot[w];
      assign head[w] = head_pointer[w];
      assign head_op[88*w +: 88] = {head_pc, head_bits};
      assign free_any[w] = (state[other_index] == FREE);
      assign free_slot[w] = (state[head_index] == FREE) ? head_pointer[w] : ~head_pointer[w];

      always @(posedge core_clk) begin
        if (!rst_n) begin
          head_pointer[w] <= 1'b0;
          field_pointer[w] <= 1'b0;
          kind_pointer[w] <= 1'b0;
          register_pointer[w] <= 1'b0;
          head_new[w] <= 1'b0;
        end else begin
          if (head_free[w]) begin
            head_pointer[w] <= ~head_pointer[w];
            field_pointer[w] <= ~field_pointer[w];
            kind_pointer[w] <= ~kind_pointer[w];
            register_pointer[w] <= ~register_pointer[w];
          end
          head_new[w] <= head_free[w] ? ((state[other_index] == FULL) | other_written)
                                      : (write_port0[head_index] | write_port1[head_index]);
        end
      end
    end
  endgenerate

  integer i;

  assign pending_any = (state[0] == PENDING) | (state[1] == PENDING) | (state[2] == PENDING)
                     | (state[3] == PENDING) | (state[4] == PENDING) | (state[5] == PENDING)
                     | (state[6] == PENDING) | (state[7] == PENDING) | (state[8] == PENDING)
                     | (state[9] == PENDING) | (state[10] == PENDING) | (state[11] == PENDING)
                     | (state[12] == PENDING) | (state[13] == PENDING) | (state[14] == PENDING)
                     | (state[15] == PENDING);

  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      for (i = 0; i < 16; i = i + 1) begin
        assert (!((write_port0[i] | write_port1[i]) && state[i] != PENDING));
        assert (!(write_request[i] && state[i] != FREE));
      end
      assert (!(op0_valid && op1_valid && op0_data[92:89] == op1_data[92:89]));
      assert (!(op0_valid && op0_data[87:56] != entry_pc[32*op0_data[92:89] +: 32]));
      assert (!(op1_valid && op1_data[87:56] != entry_pc[32*op1_data[92:89] +: 32]));
      assert ((retire_hot & ~head_ready) == 8'd0);
      assert (field_pointer == head_pointer);
      assert (kind_pointer == head_pointer);
      assert (register_pointer == head_pointer);
    end
  end

endmodule
