module slice_crossbar #(
  parameter NUM_COLLECTORS = 4
) (
  input [1023:0] bank_data,
  input [12*NUM_COLLECTORS-1:0] slot_bank,
  output [768*NUM_COLLECTORS-1:0] slot_data
);

  genvar s;
  generate
    for (s = 0; s < 3*NUM_COLLECTORS; s = s + 1) begin : g_slot
      wire [3:0] select;
      assign select = slot_bank[4*s +: 4];
      assign slot_data[256*s +: 256] = ({256{select[0]}} & bank_data[255:0])
                                     | ({256{select[1]}} & bank_data[511:256])
                                     | ({256{select[2]}} & bank_data[767:512])
                                     | ({256{select[3]}} & bank_data[1023:768]);
    end
  endgenerate

endmodule
