`timescale 1ns/1ps
// Memory BIST through the TAP on a gate netlist of fsp
module fsp_netlist_bist;
  import fsp_pkg::LANES;
  import fsp_tb_pkg::IDCODE_VALUE;
  import fsp_tb_pkg::IR_BIST;
  import fsp_tb_pkg::IR_CAPTURE;
  import fsp_tb_pkg::BIST_BITS;
  import fsp_fault_pkg::fault_macro;

  localparam int POLL_LIMIT = 100;

  // clocks
  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #1.9;
    forever #2.5 apb_clk = ~apb_clk;
  end

  initial begin
    #7.3;
    forever #10 tck = ~tck;
  end

  // design under test, every functional input idle
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic         trst_n = 0;
  logic         mask_valid = 0;
  logic         mask_ready;
  logic [127:0] mask_labels = '0;
  logic [3:0]   mask_camera = '0;
  logic         mask_sof = 0;
  logic         mask_eor = 0;
  logic         poly_tvalid;
  logic         poly_tready = 1;
  logic [63:0]  poly_tdata;
  logic         poly_tlast;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tms;
  logic         tdi;
  logic         tdo;

  fsp dut (.*);

  fsp_tb_jtag u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // The verdict is the last line, so nothing may run after it.
  task automatic stop_run(string verdict);
    $display("%s", verdict);
    $finish(0);
    wait (0);
  endtask

  function automatic string macro_name(int bit_index);
    string kinds [3] = '{"point store 2048x39", "chain-end table 128x64", "split stack 64x28"};
    return $sformatf("lane %0d %s", (bit_index - 2) / 3, kinds[(bit_index - 2) % 3]);
  endfunction

  initial begin
    string                fault_text;
    int                   fault_bit;
    logic [BIST_BITS-1:0] expected;
    logic [63:0]          captured;
    logic [3:0]           captured_ir;
    logic [BIST_BITS-1:0] result;
    int                   polls;
    bit                   mismatch;

    // fault selection
    expected = '0;
    if (!$value$plusargs("fault=%s", fault_text)) begin
      fault_text = "";
    end
    if (fault_text != "") begin
      if (!$value$plusargs("fault_bit=%d", fault_bit) || fault_bit < 2 || fault_bit >= BIST_BITS) begin
        stop_run("FAIL: +fault= needs +fault_bit= between 2 and the register length");
      end
      expected[fault_bit] = 1;
      $display("fault: data bit 0 reads 0 in models matching \"%s\", expecting %s to fail", fault_text,
               macro_name(fault_bit));
    end
    fault_macro = fault_text;

    // all three resets for two TCK periods, longer than each minimum
    #40;
    core_rst_n = 1;
    apb_rst_n = 1;
    trst_n = 1;

    // TAP reset, IDCODE and the BIST instruction
    u_jtag.reset_by_tms();
    u_jtag.scan_dr(64'h0, 32, captured);
    $display("IDCODE 0x%08h at %0.1f ns", captured[31:0], $realtime);
    if (captured[31:0] !== IDCODE_VALUE) begin
      stop_run($sformatf("FAIL: IDCODE reads 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));
    end
    u_jtag.scan_ir(IR_BIST, captured_ir);
    if (captured_ir !== IR_CAPTURE) begin
      stop_run($sformatf("FAIL: the instruction register captured %b", captured_ir));
    end

    // start, then poll until done
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);
    $display("BIST started at %0.1f ns", $realtime);
    polls = 0;
    do begin
      u_jtag.idle(40);
      u_jtag.scan_dr(64'h1, BIST_BITS, captured);
      polls++;
      if ($isunknown(captured[BIST_BITS-1:0])) begin
        stop_run($sformatf("FAIL: the BIST register reads %b", captured[BIST_BITS-1:0]));
      end
      if (!captured[1] && captured[BIST_BITS-1:2] != 0) begin
        stop_run($sformatf("FAIL: fail bits %b read before done", captured[BIST_BITS-1:2]));
      end
      if (polls >= POLL_LIMIT) begin
        stop_run($sformatf("FAIL: done still low after %0d polls", polls));
      end
    end while (!captured[1]);
    result = captured[BIST_BITS-1:0];
    $display("done read at %0.1f ns, poll %0d", $realtime, polls);

    // result per macro
    mismatch = 0;
    for (int i = 2; i < BIST_BITS; i++) begin
      string note;
      note = result[i] == expected[i] ? "expected" : "unexpected";
      $display("%-24s %s, %s", macro_name(i), result[i] ? "fail" : "pass", note);
      mismatch |= result[i] != expected[i];
    end

    // clearing start ends the run and drops done
    u_jtag.scan_dr(64'h0, BIST_BITS, captured);
    u_jtag.idle(8);
    u_jtag.scan_dr(64'h0, BIST_BITS, captured);
    if (captured[1] !== 1'b0) begin
      stop_run("FAIL: done stays high after start was cleared");
    end

    if (mismatch) begin
      stop_run($sformatf("FAIL: fail bits %0d to 2 read %b, expected %b", BIST_BITS - 1, result[BIST_BITS-1:2],
                         expected[BIST_BITS-1:2]));
    end
    stop_run($sformatf("PASS: %0d macros read as expected at %0.1f ns", BIST_BITS - 2, $realtime));
  end

  // watchdog
  initial begin
    #200us;
    stop_run("FAIL: watchdog after 200 us");
  end

endmodule
