package bench_faults;

  // stuck-at-0 fault for the memory BIST run, matched against the macro's %m path
  string fault_instance = "";
  int fault_row = -1;
  int fault_bit = 0;

endpackage
