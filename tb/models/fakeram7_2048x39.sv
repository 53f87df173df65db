// Behavioural model of the kit's fakeram7_2048x39 single-port macro
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // Reads hold rd_out across writes and idle cycles.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    // The model that the bench's fault selection names reads bit 0 as 0.
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] & ~{38'b0, fsp_fault_pkg::fault_selects($sformatf("%m"))};
    end
  end

  // Bench watches
  // Icarus cannot call a package's void function as a statement, so its netlist runs
  // define FSP_NO_WATCH and leave the clock watch and the access count out.
`ifndef FSP_NO_WATCH
  // write and read cycles seen by the bench's access count
  int access_index;

  initial begin
    access_index = fsp_fault_pkg::add_macro($sformatf("%m"), 2048);
  end

  always @(posedge clk) begin
    if (fsp_fault_pkg::access_watch && ce_in) begin
      fsp_fault_pkg::note_access(access_index, we_in);
    end
  end

  // edges seen by the bench's clock watch
  always @(posedge clk) begin
    if (fsp_fault_pkg::clock_watch) begin
      fsp_fault_pkg::note_edge($sformatf("%m.clk"));
    end
  end
`endif

endmodule
