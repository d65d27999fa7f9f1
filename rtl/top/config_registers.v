module config_registers (
  input cfg_clk,
  input axi_reset_n,
  input full_reset_n,
  input scan_en,
  input axi_awvalid,
  output reg axi_awready,
  input [11:0] axi_awaddr,
  input axi_wvalid,
  output reg axi_wready,
  input [31:0] axi_wdata,
  input [3:0] axi_wstrb,
  output reg axi_bvalid,
  input axi_bready,
  output reg [1:0] axi_bresp,
  input axi_arvalid,
  output reg axi_arready,
  input [11:0] axi_araddr,
  output reg axi_rvalid,
  input axi_rready,
  output reg [31:0] axi_rdata,
  output reg [1:0] axi_rresp,
  input held,
  input bist_busy,
  input bist_done,
  input [79:0] bist_fail,
  input [63:0] done,
  input [7:0] error,
  input launch_busy,
  output reg hold,
  output reg launch_toggle,
  output reg [7:0] launch_slice_mask,
  output reg [7:0] launch_warp_mask,
  output reg [31:0] launch_pc,
  output reg bist_start_toggle,
  output [1023:0] members
);

  localparam RESPONSE_OKAY = 2'b00;
  localparam RESPONSE_SLVERR = 2'b10;

  reg aw_held;
  reg w_held;
  reg launch_wait;
  reg [9:0] write_word;
  reg write_aligned;
  reg [31:0] write_data;
  reg [3:0] write_strobe;
  wire [31:0] write_value;
  wire write_ctrl;
  wire write_launch_pc;
  wire write_launch;
  wire write_members;
  wire write_read_only;
  wire write_mapped;
  wire write_fire;
  wire launch_fire;
  wire launch_wait_next;
  wire response_due;
  wire aw_fire;
  wire w_fire;
  wire ar_fire;
  wire aw_held_next;
  wire w_held_next;
  wire bvalid_next;
  wire rvalid_next;
  wire [9:0] read_word;
  wire read_aligned;
  reg [31:0] read_value;
  reg read_mapped;
  wire [31:0] strobe_mask;
  reg member_write;
  wire read_member;
  reg member_read;
  reg [4:0] member_read_word;

  // write address decode, by 32-bit word
  assign write_ctrl = write_aligned & (write_word == 10'h000);
  assign write_launch_pc = write_aligned & (write_word == 10'h002);
  assign write_launch = write_aligned & (write_word == 10'h003);
  assign write_members = write_aligned & (write_word[9:5] == 5'b00001);
  assign write_read_only = write_aligned & ((write_word == 10'h001)
                                          | (write_word == 10'h004)
                                          | (write_word == 10'h005)
                                          | (write_word == 10'h006)
                                          | (write_word == 10'h040)
                                          | (write_word == 10'h041)
                                          | (write_word == 10'h042));
  assign write_mapped = write_ctrl | write_launch_pc | write_launch | write_members | write_read_only;

  // write channel, one write outstanding
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign write_fire = aw_held & w_held & ~axi_bvalid & ~((write_launch | write_launch_pc) & launch_busy);
  assign aw_held_next = aw_fire | (aw_held & ~write_fire);
  assign w_held_next = w_fire | (w_held & ~write_fire);

  // a launch is answered once its warps show in the done bits
  // launch_busy is already high at the next cfg_clk edge, in a core reset or
  // hold too, so the wait cannot end before the launch has been taken.
  assign launch_fire = write_fire & write_launch & ~hold;
  assign launch_wait_next = launch_fire | (launch_wait & launch_busy);
  assign response_due = (write_fire & ~launch_fire) | (launch_wait & ~launch_busy);
  assign bvalid_next = response_due | (axi_bvalid & ~axi_bready);

  always @(posedge cfg_clk) begin
    if (!axi_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      launch_wait <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      launch_wait <= launch_wait_next;
      axi_awready <= ~aw_held_next & ~bvalid_next & ~launch_wait_next;
      axi_wready <= ~w_held_next & ~bvalid_next & ~launch_wait_next;
      axi_bvalid <= bvalid_next;
      if (write_fire)
        axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always @(posedge cfg_clk) begin
    if (aw_fire) begin
      write_word <= axi_awaddr[11:2];
      write_aligned <= (axi_awaddr[1:0] == 2'b00);
    end
    if (w_fire) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // configuration registers keep their values through either reset alone
  always @(posedge cfg_clk) begin
    if (!full_reset_n) begin
      hold <= 1'b0;
      launch_pc <= 32'd0;
      launch_toggle <= 1'b0;
      launch_slice_mask <= 8'd0;
      launch_warp_mask <= 8'd0;
      bist_start_toggle <= 1'b0;
    end else if (write_fire) begin
      if (write_ctrl && write_strobe[0]) begin
        hold <= write_data[0];
        if (write_data[1])
          bist_start_toggle <= ~bist_start_toggle;
      end
      if (write_launch_pc)
        launch_pc <= (launch_pc & ~strobe_mask) | (write_data & strobe_mask);
      if (write_launch && !hold) begin
        launch_toggle <= ~launch_toggle;
        launch_slice_mask <= write_data[15:8] & {8{write_strobe[1]}};
        launch_warp_mask <= write_data[7:0] & {8{write_strobe[0]}};
      end
    end
  end

  // member masks, one clock gate a byte, loaded with zero during a full reset
  // A member write takes effect one cycle after it fires, and a member read
  // samples the masks one cycle after it is accepted, from a registered word
  // number: the masks stand in four fences along the spine, and the read mux
  // across them gets a whole cycle. The delays are equal, so a read still
  // sees exactly the writes that fired before the cycle that accepted it.
  // The write's address, data and strobes stay put in that cycle, since
  // neither awready nor wready rises while bvalid is due.
  always @(posedge cfg_clk) begin
    if (!full_reset_n)
      member_write <= 1'b0;
    else
      member_write <= write_fire & write_members;
  end

  assign write_value = write_data & {32{full_reset_n}};

  genvar word;
  genvar lane;
  generate
    for (word = 0; word < 32; word = word + 1) begin : g_members
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire load;
        wire lane_clk;
        reg [7:0] value;

        assign load = ~full_reset_n | (member_write & (write_word[4:0] == word) & write_strobe[lane]);

        clock_gate u_gate (
          .clk(cfg_clk),
          .enable(load),
          .test_enable(scan_en),
          .gated_clk(lane_clk)
        );

        always @(posedge lane_clk) begin
          value <= write_value[8*lane +: 8];
        end

        assign members[32*word + 8*lane +: 8] = value;
      end
    end
  endgenerate

  // read channel, one read outstanding
  assign read_word = axi_araddr[11:2];
  assign read_aligned = (axi_araddr[1:0] == 2'b00);
  assign ar_fire = axi_arvalid & axi_arready;
  assign read_member = read_aligned & (read_word[9:5] == 5'b00001);
  assign rvalid_next = (ar_fire & ~read_member) | member_read | (axi_rvalid & ~axi_rready);

  always @(*) begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      10'h000: read_value = {31'd0, hold};
      10'h001: read_value = {28'd0, |bist_fail, bist_done, bist_busy, held};
      10'h002: read_value = launch_pc;
      10'h003: read_value = 32'd0;
      10'h004: read_value = done[31:0];
      10'h005: read_value = done[63:32];
      10'h006: read_value = {24'd0, error};
      10'h040: read_value = bist_fail[31:0];
      10'h041: read_value = bist_fail[63:32];
      10'h042: read_value = {16'd0, bist_fail[79:64]};
      default: read_mapped = read_word[9:5] == 5'b00001;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (!axi_reset_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_OKAY;
      member_read <= 1'b0;
    end else begin
      axi_arready <= ~rvalid_next & ~(ar_fire & read_member);
      axi_rvalid <= rvalid_next;
      member_read <= ar_fire & read_member;
      if (member_read) begin
        axi_rdata <= members[32*member_read_word +: 32];
        axi_rresp <= RESPONSE_OKAY;
      end else if (ar_fire & ~read_member) begin
        axi_rdata <= read_aligned ? read_value : 32'd0;
        axi_rresp <= (read_mapped & read_aligned) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (ar_fire)
      member_read_word <= read_word[4:0];
  end

endmodule
