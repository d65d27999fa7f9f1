module skid_buffer #(
  parameter WIDTH = 8
) (
  input clk,
  input reset_n,
  input scan_en,
  input accept_enable,
  input in_valid,
  output in_ready,
  input [WIDTH-1:0] in_data,
  output out_valid,
  input out_ready,
  output [WIDTH-1:0] out_data,
  output empty
);

  reg ready_q;
  reg main_valid;
  reg skid_valid;
  reg [WIDTH-1:0] main_data;
  reg [WIDTH-1:0] skid_data;
  wire take;
  wire main_open;
  wire main_load;
  wire skid_load;
  wire main_valid_next;
  wire skid_valid_next;
  wire main_clk;
  wire skid_clk;

  assign take = in_valid & ready_q;
  assign main_open = ~main_valid | out_ready;
  assign main_load = main_open & (skid_valid | take);
  assign skid_load = ~main_open & take;
  assign main_valid_next = main_open ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = main_open ? 1'b0 : (skid_valid | take);

  // ready for the next cycle only while the skid entry will be free
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= accept_enable & ~skid_valid_next;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign empty = ~main_valid & ~skid_valid;

endmodule
