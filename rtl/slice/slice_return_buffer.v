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
  output head_valid,
  output [17:0] head_tag,
  output [255:0] head_data,
  output [1:0] head_bank,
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
      count <= count + {{(COUNT_BITS-1){1'b0}}, in_valid} - {{(COUNT_BITS-1){1'b0}}, pop};
      credit <= pop;
    end
  end

  assign head_valid = count != {COUNT_BITS{1'b0}};
  assign {head_data, head_tag, head_bank} = head_term[DEPTH-1];
  assign empty = ~head_valid;

  // entries arrive only under credit
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(in_valid && count == DEPTH));
      assert (!(pop && count == {COUNT_BITS{1'b0}}));
      assert (count <= DEPTH);
    end
  end

endmodule
