`timescale 1ns/1ps
// Four-state reset check on a gate netlist of fsp
module fsp_netlist_reset;
  import fsp_tb_pkg::CORE_RESET_CYCLES;
  import fsp_tb_pkg::APB_RESET_CYCLES;
  import fsp_tb_pkg::TAP_RESET_CYCLES;

  localparam int CHECK_CYCLES = 2000;

  // clocks at odd phases to each other
  localparam real CORE_PERIOD = 1.25;
  localparam real APB_PERIOD = 5.013;
  localparam real TCK_PERIOD = 20.047;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.9;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    #7.3;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // design under test, lanes and APB idle, TAP held in Test-Logic-Reset by TMS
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
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;

  fsp dut (.*);

  // clock-gate enables, generated per netlist
  `include "gate_probes.svh"

  int  core_cycles = CORE_RESET_CYCLES;
  int  apb_cycles = APB_RESET_CYCLES;
  int  tap_cycles = TAP_RESET_CYCLES;
  bit  checking;
  int  unknown_count;
  int  unknown_enable_count;
  real ready_ns = -1;

  function automatic void report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) begin
        $display("unknown: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown_count++;
    end
  endfunction

  // Each output is sampled just before the rising edge of its own clock.
  always @(posedge core_clk) begin
    if (checking) begin
      report_unknown("mask_ready", mask_ready);
      report_unknown("poly_tvalid", poly_tvalid);
      report_unknown("poly_tlast", poly_tlast);
      if ($isunknown(probe_value)) begin
        unknown_enable_count++;
      end
      if (mask_ready === 1'b1 && ready_ns < 0) begin
        ready_ns = $realtime;
      end
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      report_unknown("tdo", tdo);
    end
  end

  // Each reset pin is low from time 0 for its count of its own clock's rising edges.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_cycles));
    void'($value$plusargs("tap_reset_cycles=%d", tap_cycles));
    $display("resets held for %0d core_clk, %0d apb_clk and %0d tck cycles", core_cycles, apb_cycles, tap_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1;
      end
      begin
        repeat (apb_cycles) @(posedge apb_clk);
        #(APB_PERIOD / 4);
        apb_rst_n = 1;
      end
      begin
        repeat (tap_cycles) @(posedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1;
      end
    join
    $display("resets released by %0.3f ns", $realtime);

    checking = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 0;

    // final values for the record
    for (int i = 0; i < PROBES; i++) begin
      $display("%s = %b", probe_name[i], probe_value[i]);
    end
    $display("scan_out = %b (test output, not checked)", scan_out);
    if (ready_ns >= 0) begin
      $display("mask_ready rose at %0.3f ns", ready_ns);
    end else begin
      $display("mask_ready stayed low");
    end

    if (unknown_count > 0 || unknown_enable_count > 0) begin
      $display("FAIL: %0d unknown samples on control outputs and %0d cycles with an unknown clock-gate enable",
               unknown_count, unknown_enable_count);
    end else begin
      $display("PASS: control outputs known for %0d core_clk cycles after reset", CHECK_CYCLES);
    end
    $finish(0);
  end

endmodule
