// Split-stack memory: fakeram7_64x28 with pin registers and BIST compare
module fsp_sram_64x28 (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_active,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 28;

  logic             bist_in_range;
  logic             pin_ce;
  logic             pin_we;
  logic [5:0]       pin_addr;
  logic [WIDTH-1:0] pin_wdata;
  logic             pin_check;
  logic [WIDTH-1:0] macro_rdata;
  logic             read_issued;
  logic             check_issued;
  logic             expect_issued;
  logic             check_returned;
  logic             expect_returned;

  // BIST address range
  // The March runs over 2048 addresses for every macro at once, so we act
  // only on the first 64 and keep compares of the others out of the flag.
  assign bist_in_range = bist_addr[10:6] == '0;

  // BIST select and pin registers
  // On a BIST read the data register carries the expected value, which we
  // follow down the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= 1'b0;
      pin_we <= 1'b0;
      pin_addr <= '0;
      pin_wdata <= '0;
      pin_check <= 1'b0;
    end else if (bist_active) begin
      pin_ce <= bist_req & bist_in_range;
      pin_we <= bist_we;
      pin_addr <= bist_addr[5:0];
      pin_wdata <= {WIDTH{bist_data}};
      pin_check <= bist_req & ~bist_we & bist_in_range;
    end else begin
      pin_ce <= req;
      pin_we <= we;
      pin_addr <= addr;
      pin_wdata <= wdata;
      pin_check <= 1'b0;
    end
  end

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (pin_ce),
    .we_in   (pin_we),
    .addr_in (pin_addr),
    .wd_in   (pin_wdata),
    .rd_out  (macro_rdata)
  );

  // macro access cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      check_issued <= 1'b0;
      expect_issued <= 1'b0;
    end else begin
      read_issued <= pin_ce & ~pin_we;
      check_issued <= pin_check;
      expect_issued <= pin_wdata[0];
    end
  end

  // read data at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
      check_returned <= 1'b0;
      expect_returned <= 1'b0;
    end else begin
      if (read_issued) begin
        rdata <= macro_rdata;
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
    end else if (bist_compare && check_returned && rdata != {WIDTH{expect_returned}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
