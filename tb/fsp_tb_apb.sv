// APB4 master of the fsp testbench
module fsp_tb_apb (
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import fsp_tb_pkg::*;

  localparam int WAIT_LIMIT = 64;

  int accesses;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // Every access is expected to take exactly one wait state. An access that
  // starts while the APB logic is still in reset may wait longer, so the caller
  // can lift that check with any_wait.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                        input bit any_wait = 0, input bit keep_bus = 0);
    int    waits;
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end

    // setup phase
    @(negedge clk);
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'($urandom);
    pstrb   = write ? strobe : 4'b0000;
    pprot   = 3'($urandom);

    // access phase
    @(negedge clk);
    penable = 1;
    waits = 0;
    @(posedge clk);
    while (!pready) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h never completed", kind, address));
      end
      @(posedge clk);
    end
    read_data = prdata;
    error = pslverr;
    accesses++;
    if (!any_wait && waits != 1) begin
      fail($sformatf("APB %s of 0x%03h took %0d wait states, not one", kind, address, waits));
    end

    // idle unless the next access follows at once
    if (!keep_bus) begin
      @(negedge clk);
      psel    = 0;
      penable = 0;
    end
  endtask

endmodule
