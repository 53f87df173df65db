// Fault selection, clock watch and access count for the memory models
package fsp_fault_pkg;

  // A memory model whose hierarchical name contains one of these strings,
  // separated by commas, reads data bit 0 as 0. Empty selects no model.
  string fault_macro = "";

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fault_selects(string path);
    int start;
    start = 0;
    for (int i = 0; i <= fault_macro.len(); i++) begin
      if (i == fault_macro.len() || fault_macro.getc(i) == ",") begin
        if (i > start && path_contains(path, fault_macro.substr(start, i - 1))) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // The memory models sit on the lanes' gated clocks. While the bench sets
  // clock_watch, every lane is idle and each edge that a model sees is counted.
  bit    clock_watch = 1'b0;
  int    clock_edges = 0;
  string clock_first = "";

  function automatic void note_edge(string path);
    if (clock_edges == 0) begin
      clock_first = path;
    end
    clock_edges++;
  endfunction

  // Each memory model adds itself here at time 0. While the bench sets
  // access_watch, the models count the write and read cycles at their pins.
  bit    access_watch = 1'b0;
  string macro_path [$];
  int    macro_depth [$];
  int    macro_writes [$];
  int    macro_reads [$];

  function automatic int add_macro(string path, int depth);
    macro_path.push_back(path);
    macro_depth.push_back(depth);
    macro_writes.push_back(0);
    macro_reads.push_back(0);
    return macro_path.size() - 1;
  endfunction

  function automatic void note_access(int index, bit write);
    if (write) begin
      macro_writes[index] = macro_writes[index] + 1;
    end else begin
      macro_reads[index] = macro_reads[index] + 1;
    end
  endfunction

  function automatic void clear_accesses();
    foreach (macro_path[i]) begin
      macro_writes[i] = 0;
      macro_reads[i] = 0;
    end
  endfunction

endpackage
