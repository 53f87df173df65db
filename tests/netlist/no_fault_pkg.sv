// Fault selection that selects no memory model, for the Icarus runs
package fsp_fault_pkg;

  function automatic bit fault_selects(string path);
    return 1'b0;
  endfunction

endpackage
