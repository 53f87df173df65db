// Behavioural model of the kit's fakeregfile_128x64 two-port macro
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  always @(posedge rclk) begin
    // The model that the bench's fault selection names reads bit 0 as 0.
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & ~{63'b0, fsp_fault_pkg::fault_selects($sformatf("%m"))};
    end
  end

  // Bench watches
  // Icarus cannot call a package's void function as a statement, so its netlist runs
  // define FSP_NO_WATCH and leave the clock watch and the access count out.
`ifndef FSP_NO_WATCH
  // write and read cycles seen by the bench's access count
  int access_index;

  initial begin
    access_index = fsp_fault_pkg::add_macro($sformatf("%m"), 128);
  end

  always @(posedge wclk) begin
    if (fsp_fault_pkg::access_watch && wen_in) begin
      fsp_fault_pkg::note_access(access_index, 1'b1);
    end
  end

  always @(posedge rclk) begin
    if (fsp_fault_pkg::access_watch && ren_in) begin
      fsp_fault_pkg::note_access(access_index, 1'b0);
    end
  end

  // edges seen by the bench's clock watch
  always @(posedge wclk) begin
    if (fsp_fault_pkg::clock_watch) begin
      fsp_fault_pkg::note_edge($sformatf("%m.wclk"));
    end
  end

  always @(posedge rclk) begin
    if (fsp_fault_pkg::clock_watch) begin
      fsp_fault_pkg::note_edge($sformatf("%m.rclk"));
    end
  end
`endif

endmodule
