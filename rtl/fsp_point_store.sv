// Point-store arbiter: the linker's writes first, then the simplifier, then the lane egress
module fsp_point_store
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // linker writes
  input  logic                       pw_valid,
  input  logic [POINT_ADDR_BITS-1:0] pw_addr,
  input  logic [POINT_WORD_BITS-1:0] pw_data,

  // simplifier
  input  logic                       sp_req,
  input  logic                       sp_we,
  input  logic [POINT_ADDR_BITS-1:0] sp_addr,
  input  logic [POINT_WORD_BITS-1:0] sp_wdata,
  output logic                       sp_gnt,

  // lane egress
  input  logic                       ep_req,
  input  logic [POINT_ADDR_BITS-1:0] ep_addr,
  output logic                       ep_gnt,
  output logic                       ep_rvalid,

  output logic [POINT_WORD_BITS-1:0] rdata,

  // memory wrapper
  output logic                       mem_req,
  output logic                       mem_we,
  output logic [POINT_ADDR_BITS-1:0] mem_addr,
  output logic [POINT_WORD_BITS-1:0] mem_wdata,
  input  logic [POINT_WORD_BITS-1:0] mem_rdata
);

  logic [2:0] ep_read_pipe;

  // grants
  assign sp_gnt = sp_req && !pw_valid;
  assign ep_gnt = ep_req && !pw_valid && !sp_req;

  // memory request
  always_comb begin
    mem_req = pw_valid || sp_req || ep_req;
    mem_we = 1'b0;
    mem_addr = ep_addr;
    mem_wdata = pw_data;
    if (pw_valid) begin
      mem_we = 1'b1;
      mem_addr = pw_addr;
    end else if (sp_req) begin
      mem_we = sp_we;
      mem_addr = sp_addr;
      mem_wdata = sp_wdata;
    end
  end

  // lane egress read returns, three cycles after the grant
  // The simplifier tracks its own reads, since it must also flush them on an abort.
  always_ff @(posedge clk) begin
    if (rst) begin
      ep_read_pipe <= '0;
    end else begin
      ep_read_pipe <= {ep_read_pipe[1:0], ep_gnt};
    end
  end

  assign ep_rvalid = ep_read_pipe[2];
  assign rdata = mem_rdata;

endmodule
