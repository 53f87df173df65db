`timescale 1ns/1ps
// Scan shift through every chain of a gate netlist of fsp
module fsp_netlist_shift;

  localparam int CHECKPOINTS = 16;

  // One 100 MHz tester clock drives core_clk and apb_clk, and tck as well
  // unless +tck_idle is given, since the TAP's done synchronizer is scanned.
  // Within each cycle scan_in changes at 0 ns, the clock rises at 2.5 ns and
  // falls at 7.5 ns, and scan_out and the flops are sampled at 9.5 ns.
  logic shift_clk = 0;
  logic tck_running = 1;
  wire  core_clk = shift_clk;
  wire  apb_clk = shift_clk;
  wire  tck = shift_clk & tck_running;

  // design under test in shift mode, every reset pin high so the domains are out of reset
  logic         core_rst_n = 1;
  logic         apb_rst_n = 1;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;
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
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fsp dut (.*);

  // chain lengths, inversions and a probe on every flop, generated per netlist
  `include "chain_table.svh"

  // Each chain takes a marker bit, alternating bits, a one that walks across
  // the chains, then random bits. The flops start unknown, so the first known
  // bit at scan_out measures the chain, and the last cycles leave every flop
  // holding a random bit.
  localparam int ALTERNATING = 64;
  localparam int WALKING = 2 * CHAINS;
  localparam int RANDOM_START = 1 + ALTERNATING + WALKING;
  localparam int OBSERVED = RANDOM_START + 2 * CHECKPOINTS;
  localparam int CYCLES = MAX_LENGTH + OBSERVED;

  bit stream [CHAINS][CYCLES];
  int measured [CHAINS];
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  logic [15:0] observed;

  function automatic void make_patterns(int seed);
    int unused;
    unused = $urandom(seed);
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        if (t == 0) begin
          stream[c][t] = 1;
        end else if (t <= ALTERNATING) begin
          stream[c][t] = t[0];
        end else if (t < RANDOM_START) begin
          stream[c][t] = t == ALTERNATING + 1 + c;
        end else begin
          stream[c][t] = 1'($urandom);
        end
      end
    end
  endfunction

  // Flop k of a chain, counted from 1 at scan_in, holds the bit taken k - 1 cycles earlier.
  task automatic check_flops(int t);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= chain_length[c]; k++) begin
        int  i;
        bit  expected;
        i = chain_offset[c] + k - 1;
        expected = stream[c][t - k + 1] ^ flop_inversion[i];
        if (flop_state[i] !== expected) begin
          if (flop_errors[c] < 3) begin
            $display("chain %0d flop %0d reads %b, expected %b in cycle %0d", c, k, flop_state[i], expected, t);
          end
          flop_errors[c]++;
        end
      end
    end
  endtask

  initial begin
    int    seed;
    bit    failed;
    string tck_text;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    tck_running = !$test$plusargs("tck_idle");
    load_chain_table();
    make_patterns(seed);
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = -1;
    end
    tck_text = tck_running ? "with the tester clock" : "held low";
    $display("shifting %0d cycles through %0d chains of %0d flops, tck %s", CYCLES, CHAINS, FLOPS, tck_text);

    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
      end
      #2.5;
      shift_clk = 1;
      #5;
      shift_clk = 0;
      #2;
      observed = scan_out;

      // scan_out against the file's length
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        bit expected;
        source = t - chain_length[c] + 1;
        if (source < 0) begin
          continue;
        end
        expected = stream[c][source] ^ chain_inverts[c];
        if (observed[c] !== expected) begin
          if (out_errors[c] < 3) begin
            $display("chain %0d scan_out reads %b, expected %b in cycle %0d", c, observed[c], expected, t);
          end
          out_errors[c]++;
        end
      end

      // length measured by the first known bit
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] < 0 && !$isunknown(observed[c])) begin
          measured[c] = t + 1;
        end
      end

      if (t >= CYCLES - CHECKPOINTS) begin
        check_flops(t);
      end
      #0.5;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %4d in the file, %4d measured, inverting %0d, %0d scan_out errors, %0d flop errors",
               c, chain_length[c], measured[c], chain_inverts[c], out_errors[c], flop_errors[c]);
      failed |= measured[c] != chain_length[c] || out_errors[c] > 0 || flop_errors[c] > 0;
    end
    if (failed) begin
      $display("FAIL: scan shift does not match the chain definition");
    end else begin
      $display("PASS: %0d chains, %0d flops shifted as defined", CHAINS, FLOPS);
    end
    $finish(0);
  end

endmodule
