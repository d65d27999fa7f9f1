package bench_faults;

  // stuck-at-0 fault for the memory BIST run, in the macro whose RTL path is fault_instance
  string fault_instance = "";
  int fault_row = -1;
  int fault_bit = 0;

  // the path without escape characters and spaces
  function automatic string plain(input string path);
    string result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        result = {result, string'(path[i])};
    return result;
  endfunction

  // True when a model's %m names the faulty macro. A gate netlist flattened
  // below the partition names the macro by one escaped identifier that ends
  // with its RTL path inside the partition, and may carry a prefix, so the
  // path is matched as the partition's instance (the first three names of
  // fault_instance) followed, after any prefix, by the rest.
  function automatic bit is_fault(input string model_path);
    string path;
    string head;
    string tail;
    int dots;
    int cut;
    if (fault_instance == "")
      return 1'b0;
    path = plain(model_path);
    if (path == fault_instance)
      return 1'b1;
    dots = 0;
    cut = -1;
    for (int i = 0; i < fault_instance.len() && cut < 0; i++)
      if (fault_instance[i] == ".") begin
        dots = dots + 1;
        if (dots == 3)
          cut = i;
      end
    if (cut < 0)
      return 1'b0;
    head = fault_instance.substr(0, cut);
    tail = fault_instance.substr(cut + 1, fault_instance.len() - 1);
    return path.len() >= head.len() + tail.len() &&
           path.substr(0, head.len() - 1) == head &&
           path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

endpackage
