module hold_control (
  input clk,
  input reset_n,
  input hold_request,
  input all_idle,
  input slices_running,
  input bist_busy,
  output reg quiesce,
  output reg hold_slices,
  output held
);

  // covers quiesce reaching the slices and their idle flags coming back
  localparam SETTLE_CYCLES = 4'd12;

  reg [3:0] settle_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      quiesce <= 1'b0;
      hold_slices <= 1'b0;
      settle_count <= 4'd0;
    end else if (!hold_slices) begin
      quiesce <= hold_request;
      if (!quiesce)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 4'd0)
        settle_count <= settle_count - 4'd1;
      hold_slices <= hold_request & quiesce & (settle_count == 4'd0) & all_idle;
    end else if (!hold_request && !bist_busy) begin
      quiesce <= 1'b0;
      hold_slices <= 1'b0;
    end
  end

  assign held = hold_slices & ~slices_running;

endmodule
