Netlist simulations on the stitched netlist
===========================================

The three netlist simulations were run on the stitched netlist (stitch.v, written after scan stitching, before the clock tree) with the scan-chain definition written beside it, and the reset and BIST simulations also on the synthesized netlist. The routed netlist did not exist yet, so nothing here has run on it. Each simulation is a make target, and each was also seen to fail on a broken input.

=============== ========= ===========================================================================================
Target          Simulator What it runs
=============== ========= ===========================================================================================
netlist-shift   Icarus 13 shift mode, one tester clock on every scan clock, 1,299 cycles through all sixteen chains at once
netlist-bist    Verilator BIST through the TAP, once clean and once with data bit 0 stuck at 0 in lane 2's chain-end table
netlist-reset   Icarus 13 all-X start, the three resets at their minimum length, then 2,000 idle core_clk cycles
=============== ========= ===========================================================================================

The commands were ``make netlist-sims NETLIST=build/flow/stitch.v`` and ``make netlist-reset netlist-bist NETLIST=build/flow/synth.v``. Icarus uses the kit's cell models with two changes made at run time. Flops and latches get a 50 ps clock-to-output delay, because a placed netlist's clock buffers have zero delay in simulation and a flop further down the tree would otherwise take its neighbour's new value. The gates that feed only the timing checks are dropped, which made the shift a third faster. The memory models are the testbench's, but the Icarus runs give them a fault selection that selects nothing, because the testbench's own uses a string method that Icarus 13 lacks. Verilator turned the kit's UDP flop tables into 161 files of C++, of which three had compiled after ten minutes, so the BIST model uses the kit's combinational cells with our own two-state sequential cells.

Scan shift
----------

Every chain takes a marker bit, 64 alternating bits, a one that walks across the sixteen chains, and random bits. The flops start unknown, so the first known bit at a chain's scan_out gives the measured length. Every scan_out bit is compared with the bit shifted in one chain length earlier, inverted when the chain has an odd number of inverting flops, and in the last 16 cycles every flop's output is compared with the bit that the definition puts there::

  scan_chain_table: 16 chains, 18708 flops, lengths 1169 to 1170, 0 cells resized since stitching
  shifting 1299 cycles through 16 chains of 18708 flops, tck with the tester clock
  chain  0: length 1170 in the file, 1170 measured, inverting 0, 0 scan_out errors, 0 flop errors
  chain  9: length 1169 in the file, 1169 measured, inverting 1, 0 scan_out errors, 0 flop errors
  PASS: 16 chains, 18708 flops shifted as defined

======= ================ ======== ======================
Chain   Length (file)    Measured Lockup latches
======= ================ ======== ======================
0, 3    1170             1170     0
8       1170             1170     2 (apb_clk section)
10      1170             1170     0
9       1169             1169     2 (tck section)
13      1169             1169     2 (apb_clk section)
others  1169             1169     0
======= ================ ======== ======================

Chain 9 holds the two flops of the TAP's done synchronizer (``u_tap/u_done_sync``), which are clocked by tck, between two lockup latches. The test note has the tester drive only core_clk and apb_clk in shift mode, and the shift constraints give tck its own 20 ns clock. With tck held low the chain does not shift, and the simulation fails on it alone::

  chain 9 scan_out reads x, expected 0 in cycle 1168
  chain  9: length 1169 in the file,   -1 measured, inverting 1, 131 scan_out errors, 48 flop errors
  FAIL: scan shift does not match the chain definition

The simulation therefore drives tck from the tester clock as well, and ``NETLIST_SHIFT_ARGS=+tck_idle`` repeats the failing case. Either the test note must say that tck pulses with the shift clock in shift mode, and the shift constraints must time tck as that clock, or the two synchronizer flops must stay out of the chains like the rest of the TAP.

Memory BIST through the TAP
---------------------------

The simulation resets everything, resets the TAP by TMS, reads IDCODE, loads the BIST instruction, sets start and polls the BIST register every 40 TCK cycles until done, then clears start and checks that done falls::

  IDCODE 0x1f5a0001 at 897.3 ns
  BIST started at 1417.3 ns
  done read at 28297.3 ns, poll 24
  PASS: 9 macros read as expected at 29097.3 ns

All nine macros passed on both netlists. The fault run selects the model by the same fault selection as the top-level testbench, and read lane 2's chain-end table alone as failing::

  fault: data bit 0 reads 0 in models matching "g_lane[2].u_lane/u_chain_table", expecting lane 2 chain-end table 128x64 to fail
  lane 2 chain-end table 128x64 fail, expected
  PASS: 9 macros read as expected at 29097.3 ns

With the same fault but lane 1's point store named as the expected failure, the run failed as it should::

  FAIL: fail bits 10 to 2 read 010000000, expected 000001000

Before Verilator, the same BIST simulation ran on the synthesized netlist in Icarus and passed, but took 15 min 54 s.

Four-state reset
----------------

The reset pins are low from time 0 for 8 core_clk, 4 apb_clk and 1 tck rising edges, the minimum lengths of the plan, with the clocks at unrelated phases. The mask port and APB stay idle and TMS stays high. From the release of the last reset, mask_ready, poly_tvalid and poly_tlast are sampled at every core_clk edge, apb_pready and apb_pslverr at every apb_clk edge and tdo at every tck edge, and the enables of the three lane clock gates at every core_clk edge. tdo has no enable in this design, so it is checked throughout. scan_out is not checked, since in functional mode it shows whichever data flop ends each chain, and those need no reset. On the stitched netlist it read ``x1x1xx111x1x1x1x``::

  resets held for 8 core_clk, 4 apb_clk and 1 tck cycles
  g_lane[0].u_lane/u_clock_gate/u_icg.ENA (ICGx1_ASAP7_75t_R) = 0
  mask_ready rose at 54.675 ns
  PASS: control outputs known for 2000 core_clk cycles after reset

No clock-gate enable was unknown in any cycle after reset, which covers the open part of finding 8 of the design review. With the core reset cut to a pulse that ends before the first core_clk edge (``NETLIST_RESET_ARGS=+core_reset_cycles=0``), mask_ready was unknown for 25 cycles and the check failed::

  unknown: mask_ready is x at 40.925 ns
  FAIL: 25 unknown samples on control outputs and 0 cycles with an unknown clock-gate enable

A core reset of one core_clk edge was still enough, because the synchronizer holds the domain in reset for two further edges.

Failures seen
-------------

======================================================= =========================================================== =======
Input                                                   What the simulation reported                                Verdict
======================================================= =========================================================== =======
chain file with chain 5's cells 100 and 500 swapped     chain 5, flops 101 and 501 wrong, 20 flop errors            FAIL
netlist with chain 3's flop 600 fed from flop 598       chain 3 measured 1169 (file 1170), 47 scan_out errors       FAIL
tck held low in shift mode                              chain 9 unknown from cycle 1168                             FAIL
BIST fault in lane 2's chain-end table, other expected  fail bits 010000000, expected 000001000                     FAIL
core reset ending before the first core_clk edge        25 unknown mask_ready samples                               FAIL
netlist file missing                                    ``FAIL netlist-bist: build/flow/final.v is missing``        FAIL
======================================================= =========================================================== =======

Run times
---------

Times are wall clock on two cores beside the running flow, including the cell models, the generated tables and the compile.

=============== ================ ===============================================================
Target          Stitched netlist Note
=============== ================ ===============================================================
netlist-shift   8 min 17 s       7 min 35 s alone, Icarus runs about three shift cycles a second
netlist-bist    7 min 2 s        Verilator build 6 min 56 s, then 2 s for each of the two runs
netlist-reset   1 min 6 s
netlist-sims    16 min 25 s      the three in sequence
=============== ================ ===============================================================

On the synthesized netlist, netlist-bist and netlist-reset together took 7 min 14 s.

The routed netlist has clock-tree and repair buffers on top of these cells, so its shift will take somewhat longer. What remains unchecked is everything on the routed netlist, capture mode, and shifting at the tester's speed with real delays, since every simulation here has zero-delay gates.
