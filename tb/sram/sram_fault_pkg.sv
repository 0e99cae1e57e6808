// Fault selection shared by the SRAM models, and the count of faults planted in one simulation.
package sram_fault_pkg;

  int planted = 0;

  // Counts one planted fault. Icarus takes a package function only inside an expression, so it returns 1.
  function automatic bit plant();
    planted = planted + 1;
    return 1'b1;
  endfunction

  // True when the instance path ends in the names of tail, one name at a time. Escapes and spaces are skipped. A
  // gate netlist names a flattened instance by its RTL path with "u_" in front (\u_u_bank1.u_map.u_macro), so a
  // name in the path may also be the tail's name with that prefix.
  function automatic bit path_ends_with(string path, string tail);
    string clean;
    string name;
    string wanted;
    int p;
    int t;
    int path_end;
    int tail_end;
    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        clean = {clean, path.substr(i, i)};
      end
    end
    if (tail.len() == 0) begin
      return 1'b0;
    end
    p = clean.len() - 1;
    t = tail.len() - 1;
    forever begin
      path_end = p;
      tail_end = t;
      while (p >= 0 && clean[p] != ".") begin
        p--;
      end
      while (t >= 0 && tail[t] != ".") begin
        t--;
      end
      name = clean.substr(p + 1, path_end);
      wanted = tail.substr(t + 1, tail_end);
      if (wanted.len() == 0 || (name != wanted && name != {"u_", wanted})) begin
        return 1'b0;
      end
      if (t < 0) begin
        return 1'b1;
      end
      if (p < 0) begin
        return 1'b0;
      end
      p--;
      t--;
    end
  endfunction

endpackage
