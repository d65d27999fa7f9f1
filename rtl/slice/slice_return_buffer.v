module slice_return_buffer #(
  parameter DEPTH = 8,
  parameter COUNT_BITS = 4
) (
  input core_clk,
  input rst_n,
  input scan_en,
  input in_valid,
  input [17:0] in_tag,
  input [255:0] in_data,
  input pop,
  output [17:0] head_tag,
  output [255:0] head_data,
  output reg [3:0] head_target,
  output reg credit,
  output empty
);

  reg [DEPTH-1:0] write_pointer;
  reg [DEPTH-1:0] read_pointer;
  reg [COUNT_BITS-1:0] count;
  wire [DEPTH-1:0] entry_clk;
  wire [275:0] entry [0:DEPTH-1];
  wire [275:0] head_term [0:DEPTH-1];
  wire [1:0] in_bank;
  wire head_valid;
  wire [1:0] head_bank;
  wire [1:0] after_bank;
  wire [DEPTH-1:0] read_pointer_after;
  wire [3:0] target_input;
  wire [3:0] target_stay;
  wire [3:0] target_advance;
  wire [COUNT_BITS-1:0] count_more;
  wire [COUNT_BITS-1:0] count_less;

  // tag is {warp, quarter, dst, mask}
  assign in_bank = in_tag[9:8] + in_tag[16:15] + in_tag[14:13];

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [255:0] data;
      reg [17:0] tag;
      reg [1:0] bank;

      clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(in_valid & write_pointer[e]),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e])
      );

      always @(posedge entry_clk[e]) begin
        data <= in_data;
        tag <= in_tag;
        bank <= in_bank;
      end

      assign entry[e] = {data, tag, bank};

      // bank of the entry behind the head
      wire [1:0] after_term;
      if (e == 0) begin : g_after_first
        assign after_term = {2{read_pointer_after[e]}} & bank;
      end else begin : g_after_next
        assign after_term = g_entry[e-1].after_term | ({2{read_pointer_after[e]}} & bank);
      end

      // head select on a one-hot read pointer
      if (e == 0) begin : g_first
        assign head_term[e] = {276{read_pointer[e]}} & entry[e];
      end else begin : g_next
        assign head_term[e] = head_term[e-1] | ({276{read_pointer[e]}} & entry[e]);
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= {COUNT_BITS{1'b0}};
      credit <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (pop)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      if (in_valid & ~pop)
        count <= count_more;
      else if (pop & ~in_valid)
        count <= count_less;
      credit <= pop;
    end
  end

  // registered one-hot bank of the head entry, zero while empty, so the
  // write-back sees it without the head select
  assign read_pointer_after = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign after_bank = g_entry[DEPTH-1].after_term;
  assign target_input = 4'b0001 << in_bank;
  assign target_stay = {4{head_valid}} & (4'b0001 << head_bank);
  assign target_advance = {4{count > {{(COUNT_BITS-1){1'b0}}, 1'b1}}} & (4'b0001 << after_bank);

  always @(posedge core_clk) begin
    if (!rst_n)
      head_target <= 4'b0000;
    else if (pop)
      head_target <= (in_valid & (count == {{(COUNT_BITS-1){1'b0}}, 1'b1})) ? target_input : target_advance;
    else
      head_target <= (in_valid & ~head_valid) ? target_input : target_stay;
  end

  // both neighbors of the count are ready before in_valid and pop arrive
  assign count_more = count + {{(COUNT_BITS-1){1'b0}}, 1'b1};
  assign count_less = count - {{(COUNT_BITS-1){1'b0}}, 1'b1};
  assign head_valid = count != {COUNT_BITS{1'b0}};
  assign {head_data, head_tag, head_bank} = head_term[DEPTH-1];
  assign empty = ~head_valid;

  // entries arrive only under credit
  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (!(in_valid && count == DEPTH));
      assert (!(pop && count == {COUNT_BITS{1'b0}}));
      assert (count <= DEPTH);
      assert (head_target == ({4{head_valid}} & (4'b0001 << head_bank)));
    end
  end

endmodule
