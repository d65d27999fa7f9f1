module slice_regfile_bank (
  input core_clk,
  input read,
  input rmw_read,
  input write,
  input merge,
  input [7:0] address,
  input [255:0] write_data,
  input [7:0] write_mask,
  output [255:0] read_data,
  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output [1:0] bist_fail
);

  wire [1:0] active;
  wire [1:0] mixed;
  wire [1:0] enable;
  wire [255:0] merged_data;

  // half 0 holds threads 0 to 3, half 1 threads 4 to 7
  assign active[0] = |write_mask[3:0];
  assign active[1] = |write_mask[7:4];
  assign mixed[0] = active[0] & ~&write_mask[3:0];
  assign mixed[1] = active[1] & ~&write_mask[7:4];
  assign enable = ({2{read}}) | ({2{rmw_read}} & mixed) | ({2{write}} & active);

  // merge uses the row read in the cycle before
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_thread
      assign merged_data[32*t +: 32] = (write_mask[t] | ~merge) ? write_data[32*t +: 32] : read_data[32*t +: 32];
    end
  endgenerate

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      sram_256x128 u_sram (
        .clk(core_clk),
        .ce(enable[h]),
        .we(write),
        .addr(address),
        .wdata(merged_data[128*h +: 128]),
        .rdata(read_data[128*h +: 128]),
        .bist_active(bist_active),
        .bist_addr(bist_addr),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[h])
      );
    end
  endgenerate

endmodule
