module bist_controller (
  input clk,
  input reset_n,
  input full_reset_n,
  input held,
  input hold_request,
  input start_toggle,
  output reg busy,
  output reg done,
  output reg bist_active,
  output reg [7:0] bist_addr,
  output reg bist_write,
  output reg bist_read,
  output reg bist_data,
  output reg bist_clear
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam LAST_ELEMENT = 3'd5;
  localparam DRAIN_CYCLES = 5'd31;

  reg toggle_seen;
  reg running;
  reg draining;
  reg [2:0] element;
  reg step;
  reg [7:0] address;
  reg [4:0] drain_count;
  wire start;
  wire descending;
  wire two_steps;
  wire element_read;
  wire read_value;
  wire write_value;
  wire last_step;
  wire last_address;

  always @(posedge clk) begin
    toggle_seen <= start_toggle;
  end

  assign start = reset_n & (start_toggle ^ toggle_seen) & held & hold_request & ~busy;

  // element decode
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_steps = (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_read = (element != 3'd0) & ~step;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_step = ~two_steps | step;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      address <= 8'd0;
      drain_count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      running <= 1'b1;
      element <= 3'd0;
      step <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (!last_step)
        step <= 1'b1;
      else begin
        step <= 1'b0;
        if (!last_address)
          address <= descending ? address - 8'd1 : address + 8'd1;
        else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= DRAIN_CYCLES;
        end
      end
    end else if (draining) begin
      if (drain_count == 5'd0) begin
        draining <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
      end else
        drain_count <= drain_count - 5'd1;
    end
  end

  // commands
  always @(posedge clk) begin
    if (!reset_n) begin
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_active <= busy;
      bist_write <= running & ~element_read;
      bist_read <= running & element_read;
    end
  end

  always @(posedge clk) begin
    bist_addr <= address;
    bist_data <= element_read ? read_value : write_value;
    bist_clear <= ~full_reset_n | start;
  end

endmodule
