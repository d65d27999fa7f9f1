module slice_decode (
  input [5:0] opcode,
  output [10:0] kind
);

  reg [2:0] read;
  reg write;
  reg to_mp;
  reg control;
  reg retire;
  reg bset;
  reg bwait;
  reg exit_op;
  reg bsync;

  always @(*) begin
    read = 3'b000;
    write = 1'b0;
    to_mp = 1'b0;
    control = 1'b0;
    retire = 1'b0;
    bset = 1'b0;
    bwait = 1'b0;
    exit_op = 1'b0;
    bsync = 1'b0;
    case (opcode)
      6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: begin
        read = 3'b011;
        write = 1'b1;
      end
      6'h0C: begin
        read = 3'b111;
        write = 1'b1;
      end
      6'h0D: begin
        read = 3'b001;
        write = 1'b1;
      end
      6'h0E, 6'h0F: begin
        write = 1'b1;
      end
      6'h10: begin
        read = 3'b001;
        control = 1'b1;
      end
      6'h11: begin
        read = 3'b011;
        control = 1'b1;
      end
      6'h12: begin
        read = 3'b111;
        write = 1'b1;
        control = 1'b1;
      end
      6'h13: begin
        control = 1'b1;
        exit_op = 1'b1;
      end
      6'h14: begin
        retire = 1'b1;
        bset = 1'b1;
      end
      6'h15: begin
        control = 1'b1;
        bwait = 1'b1;
      end
      6'h16: begin
        control = 1'b1;
        bsync = 1'b1;
      end
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: begin
        read = 3'b111;
        write = 1'b1;
        to_mp = 1'b1;
      end
      6'h28: begin
        read = 3'b001;
        write = 1'b1;
        to_mp = 1'b1;
      end
      6'h29: begin
        read = 3'b011;
        to_mp = 1'b1;
      end
      default: begin
        retire = 1'b1;
      end
    endcase
  end

  assign kind = {bsync, exit_op, bwait, bset, retire, control, to_mp, write, read};

endmodule
