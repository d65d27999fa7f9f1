module launch_sequencer (
  input clk,
  input reset_n,
  input full_reset_n,
  input slices_running,
  input hold_slices,
  input launch_toggle,
  input [7:0] launch_slice_mask,
  input [7:0] launch_warp_mask,
  input [31:0] launch_pc,
  output busy,
  output reg [7:0] launch_valid,
  output reg [2:0] launch_warp,
  output reg [31:0] launch_start_pc
);

  // cycles from launch_valid until the done bits show the warp
  localparam STATUS_CYCLES = 3'd6;

  reg toggle_seen;
  reg [7:0] slice_mask;
  reg [7:0] warp_pending;
  reg [31:0] pc;
  reg [2:0] status_count;
  wire waiting;
  wire request;
  wire issue;
  wire [7:0] warp_next;
  reg [2:0] warp_number;

  integer warp;

  // a launch written during a core reset or hold waits for the slices
  assign waiting = launch_toggle ^ toggle_seen;
  assign request = reset_n & ~hold_slices & waiting;

  always @(posedge clk) begin
    if (!full_reset_n)
      toggle_seen <= 1'b0;
    else if (request)
      toggle_seen <= launch_toggle;
  end

  // one warp a cycle, lowest first, to every selected slice
  assign warp_next = warp_pending & (~warp_pending + 8'd1);
  assign issue = slices_running & (|warp_pending);

  always @(*) begin
    warp_number = 3'd0;
    for (warp = 0; warp < 8; warp = warp + 1)
      warp_number = warp_number | ({3{warp_next[warp]}} & warp[2:0]);
  end

  always @(posedge clk) begin
    if (!reset_n || hold_slices)
      warp_pending <= 8'd0;
    else if (request)
      warp_pending <= launch_warp_mask;
    else if (issue)
      warp_pending <= warp_pending & ~warp_next;
  end

  always @(posedge clk) begin
    if (request) begin
      slice_mask <= launch_slice_mask;
      pc <= launch_pc;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      launch_valid <= 8'd0;
    else
      launch_valid <= {8{issue}} & slice_mask;
  end

  always @(posedge clk) begin
    if (issue) begin
      launch_warp <= warp_number;
      launch_start_pc <= pc;
    end
  end

  // busy until the done bits show the last warp
  always @(posedge clk) begin
    if (!reset_n)
      status_count <= 3'd0;
    else if (issue)
      status_count <= STATUS_CYCLES;
    else if (status_count != 3'd0)
      status_count <= status_count - 3'd1;
  end

  assign busy = waiting | (|warp_pending) | (|status_count);

endmodule
