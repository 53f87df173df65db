// Chain-end table: two-port fakeregfile_128x64 with pin registers and BIST compare
module fsp_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;

  logic             bist_in_range;
  logic             pin_wen;
  logic [6:0]       pin_waddr;
  logic [WIDTH-1:0] pin_wdata;
  logic             pin_ren;
  logic [6:0]       pin_raddr;
  logic             pin_check;
  logic [WIDTH-1:0] macro_rdata;
  logic             read_issued;
  logic             check_issued;
  logic             expect_issued;
  logic             check_returned;
  logic             expect_returned;

  // BIST address range
  // The March runs over 2048 addresses for every macro at once, so we act
  // only on the first 128 and keep compares of the others out of the flag.
  assign bist_in_range = bist_addr[10:7] == '0;

  // BIST select and pin registers
  // A BIST write goes through the write port and a BIST read through the read
  // port. On a BIST read the write data register carries the expected value,
  // which we follow down the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_wen <= 1'b0;
      pin_waddr <= '0;
      pin_wdata <= '0;
      pin_ren <= 1'b0;
      pin_raddr <= '0;
      pin_check <= 1'b0;
    end else if (bist_active) begin
      pin_wen <= bist_req & bist_we & bist_in_range;
      pin_waddr <= bist_addr[6:0];
      pin_wdata <= {WIDTH{bist_data}};
      pin_ren <= bist_req & ~bist_we & bist_in_range;
      pin_raddr <= bist_addr[6:0];
      pin_check <= bist_req & ~bist_we & bist_in_range;
    end else begin
      pin_wen <= wr_en;
      pin_waddr <= wr_addr;
      pin_wdata <= wr_data;
      pin_ren <= rd_en;
      pin_raddr <= rd_addr;
      pin_check <= 1'b0;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (pin_wen),
    .waddr_in  (pin_waddr),
    .wdata_in  (pin_wdata),
    .wmask_in  ({WIDTH{1'b1}}),
    .ren_in    (pin_ren),
    .raddr_in  (pin_raddr),
    .rdata_out (macro_rdata)
  );

  // macro access cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      check_issued <= 1'b0;
      expect_issued <= 1'b0;
    end else begin
      read_issued <= pin_ren;
      check_issued <= pin_check;
      expect_issued <= pin_wdata[0];
    end
  end

  // read data at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= '0;
      check_returned <= 1'b0;
      expect_returned <= 1'b0;
    end else begin
      if (read_issued) begin
        rd_data <= macro_rdata;
      end
      check_returned <= check_issued;
      expect_returned <= expect_issued;
    end
  end

  // sticky fail flag
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && check_returned && rd_data != {WIDTH{expect_returned}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
