module fetch_arbiter (
  input clk,
  input west_reset_n,
  input mid_reset_n,
  input scan_en,
  input [7:0] slice_fetch_valid,
  output [7:0] slice_fetch_ready,
  input [295:0] slice_fetch_req,
  output fetch_valid0,
  output fetch_valid1,
  input fetch_ready0,
  input fetch_ready1,
  output [39:0] fetch_req0,
  output [39:0] fetch_req1,
  output empty
);

  wire [7:0] request;
  wire [295:0] request_data;
  wire [7:0] mid_empty;
  wire [7:0] granted;
  wire [1:0] port_free;
  wire [1:0] egress_empty;
  reg [7:0] priority_mask;
  wire [7:0] high;
  wire [7:0] low;
  reg [7:0] first_high;
  reg [7:0] first_low;
  wire [7:0] high_rest;
  wire [7:0] low_rest;
  reg [7:0] second_high;
  reg [7:0] second_low;
  wire [7:0] first;
  wire [7:0] second;
  wire [7:0] grant0;
  wire [7:0] grant1;
  wire take_second;
  reg [39:0] egress_data0;
  reg [39:0] egress_data1;
  reg [7:0] above_first;
  reg [7:0] above_second;

  integer slice;

  // mid-spine request registers, one per slice
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_mid
      skid_buffer #(
        .WIDTH(37)
      ) u_mid (
        .clk(clk),
        .reset_n(mid_reset_n),
        .scan_en(scan_en),
        .accept_enable(1'b1),
        .in_valid(slice_fetch_valid[index]),
        .in_ready(slice_fetch_ready[index]),
        .in_data(slice_fetch_req[37*index +: 37]),
        .out_valid(request[index]),
        .out_ready(granted[index]),
        .out_data(request_data[37*index +: 37]),
        .empty(mid_empty[index])
      );
    end
  endgenerate

  // round robin, two winners from the pointer upward
  assign high = request & priority_mask;
  assign low = request & ~priority_mask;
  assign high_rest = high & ~first_high;
  assign low_rest = low & ~first_low;

  always @(*) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      first_high[slice] = high[slice] & ~|(high & ((8'd1 << slice) - 8'd1));
      first_low[slice] = low[slice] & ~|(low & ((8'd1 << slice) - 8'd1));
      second_high[slice] = high_rest[slice] & ~|(high_rest & ((8'd1 << slice) - 8'd1));
      second_low[slice] = low_rest[slice] & ~|(low_rest & ((8'd1 << slice) - 8'd1));
    end
  end
  assign first = (|high) ? first_high : first_low;
  assign second = (|high) ? ((|high_rest) ? second_high : first_low) : second_low;

  // the first winner takes port 0 when it is free, else port 1
  assign grant0 = port_free[0] ? first : 8'd0;
  assign grant1 = port_free[1] ? (port_free[0] ? second : first) : 8'd0;
  assign granted = grant0 | grant1;
  // the pointer moves past the last winner
  assign take_second = port_free[0] & port_free[1] & (|second);

  always @(*) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      above_first[slice] = |(first & ((8'd1 << slice) - 8'd1));
      above_second[slice] = |(second & ((8'd1 << slice) - 8'd1));
    end
  end

  always @(posedge clk) begin
    if (!mid_reset_n)
      priority_mask <= 8'hff;
    else if (|granted)
      priority_mask <= take_second ? above_second : above_first;
  end

  // winners' requests with their slice number
  always @(*) begin
    egress_data0 = 40'd0;
    egress_data1 = 40'd0;
    for (slice = 0; slice < 8; slice = slice + 1) begin
      egress_data0 = egress_data0 | ({40{grant0[slice]}} & {slice[2:0], request_data[37*slice +: 37]});
      egress_data1 = egress_data1 | ({40{grant1[slice]}} & {slice[2:0], request_data[37*slice +: 37]});
    end
  end

  // west egress
  skid_buffer #(
    .WIDTH(40)
  ) u_egress0 (
    .clk(clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .accept_enable(1'b1),
    .in_valid(|grant0),
    .in_ready(port_free[0]),
    .in_data(egress_data0),
    .out_valid(fetch_valid0),
    .out_ready(fetch_ready0),
    .out_data(fetch_req0),
    .empty(egress_empty[0])
  );

  skid_buffer #(
    .WIDTH(40)
  ) u_egress1 (
    .clk(clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .accept_enable(1'b1),
    .in_valid(|grant1),
    .in_ready(port_free[1]),
    .in_data(egress_data1),
    .out_valid(fetch_valid1),
    .out_ready(fetch_ready1),
    .out_data(fetch_req1),
    .empty(egress_empty[1])
  );

  assign empty = &mid_empty & &egress_empty;

endmodule
