module slice_tbar (
  input core_clk,
  input rst_n,

  input [7:0] arrive_hot,
  input [31:0] arrive_ids,

  input launch_valid,
  input [2:0] launch_warp,

  input tbar_release_valid,
  input [3:0] tbar_release_id,

  output reg release_valid,
  output reg [3:0] release_id,

  output reg tbar_arrive_valid,
  output reg [2:0] tbar_arrive_warp,
  output reg [3:0] tbar_arrive_id,

  output idle
);

  reg [7:0] pending;
  wire [3:0] pending_id [0:7];

  wire [7:0] first;
  wire [2:0] first_warp;
  wire [7:0] released;

  assign first = pending & ~(pending - 8'd1);
  assign first_warp = {|first[7:4], |(first & 8'b11001100), |(first & 8'b10101010)};
  assign idle = ~|pending;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_warp
      localparam [2:0] WARP = w;
      reg [3:0] id_value;

      assign pending_id[w] = id_value;

      // a release that overtakes a queued arrival drops it
      assign released[w] = release_valid & (pending_id[w] == release_id);

      always @(posedge core_clk) begin
        if (!rst_n) begin
          pending[w] <= 1'b0;
          id_value <= 4'd0;
        end else if (launch_valid & (launch_warp == WARP)) begin
          pending[w] <= 1'b0;
        end else if (arrive_hot[w]) begin
          pending[w] <= 1'b1;
          id_value <= arrive_ids[4*w +: 4];
        end else if (first[w] | released[w]) begin
          pending[w] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_id <= 4'd0;
      tbar_arrive_valid <= 1'b0;
      tbar_arrive_warp <= 3'd0;
      tbar_arrive_id <= 4'd0;
    end else begin
      release_valid <= tbar_release_valid;
      release_id <= tbar_release_id;
      tbar_arrive_valid <= |(first & ~released);
      tbar_arrive_warp <= first_warp;
      tbar_arrive_id <= pending_id[first_warp];
    end
  end

endmodule
