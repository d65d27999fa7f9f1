module slice_barriers (
  input core_clk,
  input rst_n,

  input start_valid,
  input [1:0] start_kind,
  input [2:0] start_warp,
  input [7:0] start_hot,
  input [3:0] start_barrier,
  input [31:0] start_active,
  input [31:0] start_exited,

  input launch_valid,
  input [2:0] launch_warp,

  output busy,
  output [7:0] set_any,

  output effect_valid,
  output [2:0] effect_warp,
  output [31:0] effect_park,
  output [31:0] effect_unpark,

  output recheck_done,
  output [2:0] recheck_warp,
  output recheck_released,

  output reg error,

  input bist_active,
  input [7:0] bist_addr,
  input bist_write,
  input bist_read,
  input bist_data,
  input bist_clear,
  output bist_fail
);

  localparam SET = 2'd0;
  localparam WAIT = 2'd1;
  localparam RECHECK = 2'd2;

  localparam NONE = 2'd0;
  localparam PARTICIPATION = 2'd1;
  localparam ARRIVED = 2'd2;
  localparam SET_CHECK = 2'd3;

  wire [15:0] set [0:7];
  reg running;
  reg [1:0] step;
  reg [1:0] kind;
  reg [2:0] warp;
  reg [3:0] barrier;
  reg was_set;
  reg [31:0] active;
  reg [31:0] exited;
  reg [15:0] list;
  reg [31:0] participation;
  reg released;

  // memory access and the tag of the row it returns
  reg memory_ce;
  reg memory_we;
  reg [7:0] memory_addr;
  reg [31:0] memory_wdata;
  reg [1:0] access_tag;
  reg [3:0] access_barrier;
  reg [1:0] data_tag;
  reg [3:0] data_barrier;
  wire [31:0] memory_rdata;

  // read data registered after the macro, with its tag one stage on
  reg [31:0] read_data;
  reg [1:0] read_tag;
  reg [3:0] read_barrier;

  wire [31:0] effective_participation;
  wire [31:0] effective_arrived;
  wire [31:0] arrived_next;
  wire release_wait;
  wire release_check;
  wire wait_decide;
  wire check_decide;
  wire [3:0] list_first;
  wire list_any;
  wire aborted;
  wire check_finish;

  // start, registered a cycle after the claim
  // The claim is decided late in its cycle, so the sequencer takes it one cycle on. Busy covers
  // that cycle, so no second claim can meet it.
  reg pending;
  reg [1:0] pending_kind;
  reg [2:0] pending_warp;
  reg [7:0] pending_hot;
  reg [3:0] pending_barrier;
  reg [31:0] pending_active;
  reg [31:0] pending_exited;
  wire pending_go;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start_valid;
    end
  end

  always @(posedge core_clk) begin
    if (start_valid) begin
      pending_kind <= start_kind;
      pending_warp <= start_warp;
      pending_hot <= start_hot;
      pending_barrier <= start_barrier;
      pending_active <= start_active;
      pending_exited <= start_exited;
    end
  end

  assign pending_go = pending & ~(launch_valid & (launch_warp == pending_warp));
  assign aborted = launch_valid & (launch_warp == warp) & running;
  assign busy = running | pending;

  genvar w;

  // the starting warp's set vector, selected one-hot
  reg [15:0] start_set;
  wire [15:0] start_barrier_hot;
  integer s;

  always @(*) begin
    start_set = 16'd0;
    for (s = 0; s < 8; s = s + 1) begin
      start_set = start_set | ({16{pending_hot[s]}} & set[s]);
    end
  end

  assign start_barrier_hot = 16'd1 << pending_barrier;

  // lowest barrier left to recheck
  assign list_any = |list;
  assign list_first = list[0] ? 4'd0 : list[1] ? 4'd1 : list[2] ? 4'd2 : list[3] ? 4'd3
                    : list[4] ? 4'd4 : list[5] ? 4'd5 : list[6] ? 4'd6 : list[7] ? 4'd7
                    : list[8] ? 4'd8 : list[9] ? 4'd9 : list[10] ? 4'd10 : list[11] ? 4'd11
                    : list[12] ? 4'd12 : list[13] ? 4'd13 : list[14] ? 4'd14 : 4'd15;

  // release rules
  assign effective_participation = was_set ? participation : 32'd0;
  assign effective_arrived = was_set ? read_data : 32'd0;
  assign arrived_next = effective_arrived | (active & effective_participation);
  assign release_wait = ~|(effective_participation & ~exited & ~arrived_next);
  assign release_check = ~|(participation & ~exited & ~read_data);

  assign wait_decide = running & (kind == WAIT) & (read_tag == ARRIVED) & ~aborted;
  assign check_decide = running & (kind == RECHECK) & (read_tag == ARRIVED) & ~aborted;
  assign check_finish = running & (kind == RECHECK) & ~list_any & ~step[0] & (access_tag == NONE)
                      & (data_tag == NONE) & ~aborted;

  assign effect_valid = wait_decide | (check_decide & release_check);
  assign effect_warp = warp;
  assign effect_park = (wait_decide & ~release_wait) ? (active & effective_participation) : 32'd0;
  assign effect_unpark = check_decide ? read_data : (release_wait ? effective_arrived : 32'd0);

  assign recheck_done = check_finish;
  assign recheck_warp = warp;
  assign recheck_released = released | (check_decide & release_check);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 2'd0;
      kind <= SET;
      warp <= 3'd0;
      barrier <= 4'd0;
      was_set <= 1'b0;
      active <= 32'd0;
      exited <= 32'd0;
      list <= 16'd0;
      participation <= 32'd0;
      released <= 1'b0;
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
      memory_addr <= 8'd0;
      memory_wdata <= 32'd0;
      access_tag <= NONE;
      access_barrier <= 4'd0;
      data_tag <= NONE;
      data_barrier <= 4'd0;
      read_data <= 32'd0;
      read_tag <= NONE;
      read_barrier <= 4'd0;
      error <= 1'b0;
    end else begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
      access_tag <= NONE;
      data_tag <= aborted ? NONE : access_tag;
      data_barrier <= access_barrier;
      read_data <= memory_rdata;
      read_tag <= aborted ? NONE : data_tag;
      read_barrier <= data_barrier;

      if (read_tag == PARTICIPATION) begin
        participation <= read_data;
      end

      if ((read_tag == SET_CHECK) & was_set & (|read_data)) begin
        error <= 1'b1;
      end

      if (check_decide & release_check) begin
        released <= 1'b1;
      end

      if (aborted) begin
        running <= 1'b0;
      end else if (~running) begin
        if (pending_go) begin
          running <= 1'b1;
          step <= 2'd0;
          kind <= pending_kind;
          warp <= pending_warp;
          barrier <= pending_barrier;
          was_set <= |(start_set & start_barrier_hot);
          active <= pending_active;
          exited <= pending_exited;
          list <= start_set;
          released <= 1'b0;
          if (pending_kind != RECHECK) begin
            memory_ce <= 1'b1;
            memory_addr <= {pending_warp, pending_barrier, pending_kind == SET};
            access_tag <= (pending_kind == SET) ? SET_CHECK : PARTICIPATION;
            access_barrier <= pending_barrier;
          end
        end
      end else begin
        case (kind)

          // read arrived, write participation, clear arrived
          SET: begin
            step <= step + 2'd1;
            if (step == 2'd0) begin
              memory_ce <= 1'b1;
              memory_we <= 1'b1;
              memory_addr <= {warp, barrier, 1'b0};
              memory_wdata <= active;
            end else if (step == 2'd1) begin
              memory_ce <= 1'b1;
              memory_we <= 1'b1;
              memory_addr <= {warp, barrier, 1'b1};
              memory_wdata <= 32'd0;
            end else begin
              running <= 1'b0;
            end
          end

          // read participation and arrived, then decide and write arrived back
          WAIT: begin
            step <= step + 2'd1;
            if (step == 2'd0) begin
              memory_ce <= 1'b1;
              memory_addr <= {warp, barrier, 1'b1};
              access_tag <= ARRIVED;
              access_barrier <= barrier;
            end
            if (wait_decide) begin
              running <= 1'b0;
              if (~release_wait) begin
                memory_ce <= 1'b1;
                memory_we <= 1'b1;
                memory_addr <= {warp, barrier, 1'b1};
                memory_wdata <= arrived_next;
              end
            end
          end

          // two reads for every set barrier, the decision a cycle after the second returns
          default: begin
            if (~step[0]) begin
              if (list_any) begin
                memory_ce <= 1'b1;
                memory_addr <= {warp, list_first, 1'b0};
                access_tag <= PARTICIPATION;
                access_barrier <= list_first;
                barrier <= list_first;
                list[list_first] <= 1'b0;
                step[0] <= 1'b1;
              end
            end else begin
              memory_ce <= 1'b1;
              memory_addr <= {warp, barrier, 1'b1};
              access_tag <= ARRIVED;
              access_barrier <= barrier;
              step[0] <= 1'b0;
            end
            if (check_finish) begin
              running <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // set vectors
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_set
      localparam [2:0] WARP = w;
      reg [15:0] set_value;
      reg any_value;
      wire launch_here;
      wire [15:0] set_bit;
      wire [15:0] clear_bit;

      assign set[w] = set_value;
      assign set_any[w] = any_value;
      assign launch_here = launch_valid & (launch_warp == WARP);
      assign set_bit = (~running & pending_go & (pending_kind == SET) & pending_hot[w]) ? start_barrier_hot : 16'd0;
      assign clear_bit = ((wait_decide & release_wait & (warp == WARP)) ? (16'd1 << barrier) : 16'd0)
                       | ((check_decide & release_check & (warp == WARP)) ? (16'd1 << read_barrier) : 16'd0);

      always @(posedge core_clk) begin
        if (!rst_n | launch_here) begin
          set_value <= 16'd0;
          any_value <= 1'b0;
        end else begin
          set_value <= (set_value | set_bit) & ~clear_bit;
          any_value <= (|set_bit) | (|(set_value & ~clear_bit));
        end
      end
    end
  endgenerate

  integer k;

  // The checks start once rst_n has been low for 16 cycles in a row, the
  // shortest reset that the specification allows. Simulation begins with
  // registers at random, and above the partition the top's reset pipeline
  // starts at random too, so rst_n can fall for a few cycles and rise
  // again before the first reset comes down it.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge core_clk) begin
    if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    if (rst_n && reset_cycles == 5'd16) begin
      assert (!(start_valid && busy));
      assert (!(pending && running));
      for (k = 0; k < 8; k = k + 1) begin
        assert (set_any[k] == |set[k]);
      end
    end
  end

  sram_256x32 u_memory (
    .clk(core_clk),
    .ce(memory_ce),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_active(bist_active),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
