module load_return (
  input clk,
  input east_reset_n,
  input mid_reset_n,
  input [3:0] column_reset_n,
  input scan_en,
  input slices_running,
  input ld_valid0,
  input ld_valid1,
  output ld_ready0,
  output ld_ready1,
  input [20:0] ld_tag0,
  input [20:0] ld_tag1,
  input [255:0] ld_data0,
  input [255:0] ld_data1,
  output reg [7:0] slice_ld_valid,
  output [143:0] slice_ld_tag,
  output [2047:0] slice_ld_data,
  input [7:0] slice_ld_credit,
  output reg idle
);

  localparam ENTRY = 277;

  wire [1:0] head_valid;
  wire [ENTRY-1:0] head0;
  wire [ENTRY-1:0] head1;
  wire [2:0] head_slice0;
  wire [2:0] head_slice1;
  wire [1:0] east_empty;
  wire [7:0] credit_available;
  wire deliver0;
  wire deliver1;
  reg [2:0] credit [0:7];
  wire [7:0] credit_full;
  wire [7:0] select0;
  wire [7:0] select1;
  reg [7:0] credit_column;
  reg [7:0] credit_mid;
  reg [1:0] mid_valid;
  reg [ENTRY-1:0] mid_entry0;
  reg [ENTRY-1:0] mid_entry1;
  wire [2:0] mid_slice0;
  wire [2:0] mid_slice1;
  wire mid_clk0;
  wire mid_clk1;
  wire [1:0] west_load;
  reg [1:0] west_valid;
  reg [ENTRY-1:0] west_entry0;
  reg [ENTRY-1:0] west_entry1;
  wire [2:0] west_slice0;
  wire [2:0] west_slice1;
  wire west_clk0;
  wire west_clk1;

  integer slice;

  // east ingress
  skid_buffer #(
    .WIDTH(ENTRY)
  ) u_east0 (
    .clk(clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .accept_enable(slices_running),
    .in_valid(ld_valid0),
    .in_ready(ld_ready0),
    .in_data({ld_tag0, ld_data0}),
    .out_valid(head_valid[0]),
    .out_ready(deliver0),
    .out_data(head0),
    .empty(east_empty[0])
  );

  skid_buffer #(
    .WIDTH(ENTRY)
  ) u_east1 (
    .clk(clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .accept_enable(slices_running),
    .in_valid(ld_valid1),
    .in_ready(ld_ready1),
    .in_data({ld_tag1, ld_data1}),
    .out_valid(head_valid[1]),
    .out_ready(deliver1),
    .out_data(head1),
    .empty(east_empty[1])
  );

  // credit check, port 0 first for one slice
  assign head_slice0 = head0[ENTRY-1 -: 3];
  assign head_slice1 = head1[ENTRY-1 -: 3];

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_credit_available
      assign credit_available[index] = (credit[index] != 3'd0);
      assign credit_full[index] = (credit[index] == 3'd4);
    end
  endgenerate

  assign deliver0 = head_valid[0] & credit_available[head_slice0];
  assign deliver1 = head_valid[1] & credit_available[head_slice1] & ~(deliver0 & (head_slice0 == head_slice1));

  // credit return from the columns
  always @(posedge clk) begin
    if (!mid_reset_n) begin
      credit_column <= 8'd0;
      credit_mid <= 8'd0;
    end else begin
      credit_column <= slice_ld_credit;
      credit_mid <= credit_column;
    end
  end

  // credit counters, reset to the slice's four-entry load buffer
  always @(posedge clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!east_reset_n)
        credit[slice] <= 3'd4;
      else if ((deliver0 & (head_slice0 == slice[2:0])) | (deliver1 & (head_slice1 == slice[2:0]))) begin
        if (!credit_mid[slice])
          credit[slice] <= credit[slice] - 3'd1;
      end else if (credit_mid[slice])
        credit[slice] <= credit[slice] + 3'd1;
    end
  end

  // broadcast stage
  always @(posedge clk) begin
    if (!mid_reset_n)
      mid_valid <= 2'b00;
    else
      mid_valid <= {deliver1, deliver0};
  end

  clock_gate u_mid_gate0 (
    .clk(clk),
    .enable(deliver0),
    .test_enable(scan_en),
    .gated_clk(mid_clk0)
  );

  clock_gate u_mid_gate1 (
    .clk(clk),
    .enable(deliver1),
    .test_enable(scan_en),
    .gated_clk(mid_clk1)
  );

  always @(posedge mid_clk0) begin
    mid_entry0 <= head0;
  end

  always @(posedge mid_clk1) begin
    mid_entry1 <= head1;
  end

  assign mid_slice0 = mid_entry0[ENTRY-1 -: 3];
  assign mid_slice1 = mid_entry1[ENTRY-1 -: 3];

  // west stage at the middle channel, for slice columns 0 and 1
  // The entries for the west columns take a register at the middle, so
  // that each port's bus runs once along the spine rather than from the
  // east end to the middle and back.
  assign west_load[0] = mid_valid[0] & ~mid_slice0[1];
  assign west_load[1] = mid_valid[1] & ~mid_slice1[1];

  always @(posedge clk) begin
    if (!mid_reset_n)
      west_valid <= 2'b00;
    else
      west_valid <= west_load;
  end

  clock_gate u_west_gate0 (
    .clk(clk),
    .enable(west_load[0]),
    .test_enable(scan_en),
    .gated_clk(west_clk0)
  );

  clock_gate u_west_gate1 (
    .clk(clk),
    .enable(west_load[1]),
    .test_enable(scan_en),
    .gated_clk(west_clk1)
  );

  always @(posedge west_clk0) begin
    west_entry0 <= mid_entry0;
  end

  always @(posedge west_clk1) begin
    west_entry1 <= mid_entry1;
  end

  assign west_slice0 = west_entry0[ENTRY-1 -: 3];
  assign west_slice1 = west_entry1[ENTRY-1 -: 3];

  // column stops, each slice selects its own
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_column
      localparam WEST = (index % 4) < 2;
      wire load_clk;
      reg [273:0] column_entry;

      assign select0[index] = WEST ? west_valid[0] & (west_slice0 == index) : mid_valid[0] & (mid_slice0 == index);
      assign select1[index] = WEST ? west_valid[1] & (west_slice1 == index) : mid_valid[1] & (mid_slice1 == index);

      clock_gate u_gate (
        .clk(clk),
        .enable(select0[index] | select1[index]),
        .test_enable(scan_en),
        .gated_clk(load_clk)
      );

      always @(posedge load_clk) begin
        column_entry <= ({274{select0[index]}} & (WEST ? west_entry0[273:0] : mid_entry0[273:0])) |
          ({274{select1[index]}} & (WEST ? west_entry1[273:0] : mid_entry1[273:0]));
      end

      assign slice_ld_tag[18*index +: 18] = column_entry[273:256];
      assign slice_ld_data[256*index +: 256] = column_entry[255:0];
    end
  endgenerate

  always @(posedge clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!column_reset_n[slice % 4])
        slice_ld_valid[slice] <= 1'b0;
      else
        slice_ld_valid[slice] <= select0[slice] | select1[slice];
    end
  end

  // the flag crosses the spine to the hold control in a cycle of its own
  always @(posedge clk) begin
    if (!east_reset_n)
      idle <= 1'b0;
    else
      idle <= &east_empty & &credit_full;
  end

endmodule
