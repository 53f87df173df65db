Eighth routed run: the mended RTL and a timed scan enable
=========================================================

This run lays out the RTL with four stream mends and three reset-domain mends, and the first
constraints that time scan_en and test_mode. It is a clean rebuild: a fresh checkout with an empty
build folder on a new machine, under ``make gds`` and then ``make signoff``. Timing in the stage
table is the flow's own, on its own SDC, at both corners.

The RTL changes
---------------

======================================== ============================================ ==============================
Fault                                    Mend                                         Test in the bench
======================================== ============================================ ==============================
a write reached a start-of-frame that    each hold slot keeps the configuration of    config_while_parked
waited for a lane                        the cycle in which its beat was taken, and
                                         binding uses it
a BIST run ended before its March left   the abort lets the egress finish the frame   bist_end_stalled (start
part of a frame on the stream and later  it has begun, then clears the lanes and the  cleared, TMS and trst_n ends)
frames out of order                      egress's order queue together
a lane ended a frame at its last row's   the extractor holds the last row's final     last_row_tail,
W/16-th beat, before the camera's H-th   mask until that eor, so the frame ends there last_row_restart
mask_eor
after an overflow the lane still scanned the linker's overflow flag stops the         overflow_rate
every transition (12.6% of full rate)    extractor's edges, keeping row and frame
                                         ends
held crossing words cleared by one       config_held and status_held have no reset    assertions config_held_stable
side's reset                                                                          and status_held_stable
a core reset cleared the fail flags      the TAP blanks done and the fail bits at     bist_core_reset (also in test
under the TAP's capture                  once on a core reset, through its own reset  mode)
                                         synchronizer
======================================== ============================================ ==============================

Each test failed on the RTL before its mend and passes after it. The two assertions were seen to
fail on the RTL before the mend in a separate bench, with an APB reset alone at the edge after a
transfer starts and a core reset alone swept over a status transfer. The first mutants run on the
mended RTL left one new survivor, the test-mode arm of the TAP's copy of the core reset, which no
run had exercised; bist_core_reset then gained its round in test mode, and the mutant was seen to
fail it. CI passed on a clean clone of commit 9575c05 in 26.7 minutes beside this run: the bench
17 of 17, coverage, and the mutants with one survivor in control logic, the reset of the linker's
join register (runs/mutants.rst).

Scan enable and test mode
-------------------------

Every sign-off mode had held scan_en and test_mode by case analysis and the flow's SDC cut both
pins, so no path from either was timed. Capture mode now leaves scan_en free, and shift mode
leaves both free. In capture scan_en meets its 500 ps budget at the core period, and in shift
both meet 4,000 ps against the 10 ns shift clock. test_mode is static from before the first shift
to the last capture, so it is timed at the shift clock alone. The flow's SDC times scan_en at the
core period and holds test_mode low.

repair_design had buffered scan_en's 20,400 pins as a chain about 1.4 ns deep. The place stage
now builds the tree from the placement (flow/scan_enable_tree.tcl): the core flops' pins are cut
by recursive bisection into groups of 32 under one buffer each, and these are grouped again by 10,
8 and 8 up to the port. On the stitched database of the RTL before the mends, with ideal clocks,
scan_en then met its budget in capture with +83.1 ps at SS.

The first attempt of this run stopped after the clock tree, for two reasons found there:

- The lane clock gates sit at the roots of their lanes' trees, so their clocks arrived 189.7 ps
  after the source where the core flops' mean, from which scan_en's budget counts, was 450.8 ps.
  Their test enables missed by up to 164.6 ps at SS.
- The crossing bound from core_clk into apb_clk and tck ignores clock latency at the capturing
  end but not at the mean arrival of scan_en's budget, so the 404 scan flops of those clocks
  missed it by up to 259.7 ps.

The gates and the flops of apb_clk and tck now get trees of their own straight from the port, and
the constraints give scan_en into apb_clk and tck one core period with the clock latency of both
ends, as at the core flops. A third problem showed in sign-off's crossing check on the stitched
database: shift mode, with test_mode free, took it as a core_clk input into 294 registers of the
other clocks. test_mode is now listed as a static crossing in shift.

Stitching
---------

The mended TAP clears its done synchronizer on a core reset, and the placement ordered that
synchronizer's two tck flops second stage first, so its first stage fed a lockup latch and
sign-off's crossing check failed. Stitching now keeps a first stage off the end of its domain's
section.

Stages
------

The checkout was laid on an empty build folder at 21:13 and ran ``make gds`` with eight threads
up to global route and twelve for the router. Synthesis gave 153,509 cells (30,060 um2), and the
floorplan's second try met 53% at a core of 268.650 x 224.370 um (die 270.810 x 226.530 um).
Scan replaced 20,384 flops, and stitching built 16 chains of 1,274 with 4 lockup latches.

========================= ========= ============ ============ ============ ============ =======================
Stage                     Minutes   Setup SS     Setup FF     Hold SS      Hold FF      Repair
========================= ========= ============ ============ ============ ============ =======================
synthesis                 12.5
floorplan to stitching    12.2
placement                 10.2                                                          scan enable tree, 714
                                                                                        buffers
clock tree                13.0      -66.1 ps     +223.4 ps    -55.1 ps     -42.8 ps
repair                    12.0      +20.3 ps     +262.4 ps    +7.3 ps      +5.0 ps      1,988 hold buffers
global route              18.1      +13.3 ps     +282.2 ps    +16.2 ps     +8.0 ps      735 hold buffers, no
                                                                                        overflow
detailed route            111.1                                                         0 markers, 854,138 um,
                                                                                        peak 46.2 GB
routed, extracted         (in eco)  +11.0 ps     +296.9 ps    +6.4 ps      -7.9 ps      13 slew pins
ECO, in place             10.2      +11.0 ps     +296.9 ps    +8.3 ps      +1.0 ps      16 flavour changes
eco_route, final, GDS     14.8                                                          882,754 fillers
========================= ========= ============ ============ ============ ============ =======================

The router ended with no marker after 1 hour 43 minutes (the stage 1 hour 51 minutes), with
854,138 um of wire and 1,721,060 vias, and its own peak figure was 47,347 MB. Its iterations took
longer than in the seventh run (1 hour 9 minutes), the second and third most.

The first ECO attempt on this routed database repaired 13 slew pins and 11 hold endpoints by 16
flavour changes, and then read -1,337.6 ps of setup at SS. A swap drops the parasitics of the nets
on its cell, which the timer then takes from wire load models, and five of the changes were
mask-port flops on the 815 ps input paths. The stage counted that as a miss and went on to the
full repair and a second route, and it was stopped there. The ECO now reads the routed SPEF again
after each round, and the same 16 changes then left setup at +11.0 ps at SS and hold at +1.0 ps
at FF, every wire kept.

Scan enable on the routed database
----------------------------------

``make scan-enable-delay`` times the extracted routed database in capture mode at SS (own session,
the same extraction as the clock check):

========================================= ================= ================
Pins                                      After the pin     Worst slack
========================================= ================= ================
20,384 core_clk, apb_clk and tck flops    139.1 to 500.2 ps +71.0 ps (core_clk), +121.2 ps (apb_clk), +207.9 ps (tck)
3 lane clock gates                        164.1 to 197.3 ps
========================================= ================= ================

Sign-off
--------

Sign-off's full run with --record on the final database started at 00:59, with our own checks
beside it, which all pass (SLVT 26.3%, skew 75.0 ps at SS and 55.6 ps at FF, SRAM hooks 21.3 to
43.4 ps ahead, utilization 54.22% at the end, chains of 1,274, scan wiring 3.54%, macro hold with
no buffers, and the netlist simulations). Sign-off failed on these items:

.. code-block:: text

   fail setup/shift/SS: -0.23558 ns (at least 0), core_rst_n to g_lane[0].u_lane/u_linker/u_records/chain_alias[11][0]$_SDFFCE_PN1P_/D; 1303 of 61738 endpoints miss, by 193.5 ns in all
   fail hold/shift/FF: -0.000663 ns (at least 0), test_mode to u_tap/u_start_sync/q$_SDFF_PP0_/D; 1 of 61726 endpoints miss, by 0.000663 ns in all
   fail setup/capture/SS: -0.23536 ns (at least 0), core_rst_n to g_lane[0].u_lane/u_linker/u_records/chain_alias[11][0]$_SDFFCE_PN1P_/D; 1303 of 61738 endpoints miss, by 193.2 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

While test_mode is high, core_rst_n reaches the core registers' synchronous resets through the
test-mode side of the reset multiplexer, under the 1,250 ps bound on the reset inputs. In the
release's flow test_mode was free and that path was repaired; it was the worst setup path in
shift and capture there (+95.4 ps). This run's flow SDC held test_mode low, so the stages never
saw it, and the same holds for the hold path from test_mode in shift. The next run's flow SDC
must leave test_mode's multiplexers live and bound the port's own paths, and that is not done.
The four items stand in signoff/pending. Nothing of this run is signed off.
