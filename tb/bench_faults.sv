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

  // True when a model's %m names the faulty macro. A netlist flattened below
  // some level names the macro by one escaped identifier made of its RTL
  // path under that level, which may carry a prefix of its own (the flattened
  // netlists name u_control.u_convergence... u_u_control.u_convergence...). The
  // path therefore matches when, for some level, it is the RTL path down to
  // that level, then a prefix without a dot, then the rest of the RTL path.
  function automatic bit is_fault(input string model_path);
    string path;
    string head;
    string tail;
    if (fault_instance == "")
      return 1'b0;
    path = plain(model_path);
    if (path == fault_instance)
      return 1'b1;
    for (int cut = 0; cut < fault_instance.len(); cut++) begin
      if (fault_instance[cut] != ".")
        continue;
      head = fault_instance.substr(0, cut);
      tail = fault_instance.substr(cut + 1, fault_instance.len() - 1);
      if (path.len() > head.len() + tail.len() &&
          path.substr(0, head.len() - 1) == head &&
          path.substr(path.len() - tail.len(), path.len() - 1) == tail &&
          !has_dot(path.substr(head.len(), path.len() - tail.len() - 1)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit has_dot(input string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ".")
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
