// Fault selection for the memory models
package fsp_fault_pkg;

  // A memory model whose hierarchical name contains this string reads data
  // bit 0 as 0. Empty selects no model.
  string fault_macro = "";

  function automatic bit fault_selects(string path);
    int part;
    part = fault_macro.len();
    if (part == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part <= path.len(); i++) begin
      if (path.substr(i, i + part - 1) == fault_macro) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
