Ninth routed run: test_mode live in the flow
============================================

This run lays out the eighth run's netlist again from placement on, with the flow's SDC and place
stage of commit 236a448. Timing in the stage table is the flow's own, on its own SDC, at both
corners.

Why the eighth run failed sign-off
----------------------------------

The eighth run's flow SDC held test_mode low by case analysis. Three of sign-off's misses on that
run follow from it:

- While test_mode is high, core_rst_n reaches the core registers' synchronous resets through the
  test-mode side of the core reset multiplexer, under the 1,250 ps bound on the reset inputs. Its
  input delay counts from the core flops' mean clock arrival, about 390 ps at SS, and the bound
  ignores the capturing clock's latency, so the path has about 840 ps after the pin. With the
  multiplexer held on its functional side, repair never saw that path, and it missed by up to
  235.6 ps at 1,303 endpoints in shift and capture.
- The hold path from test_mode through the core reset multiplexer into the TAP's start
  synchronizer, a core_clk flop with a synchronous reset, was hidden in the same way, and missed
  by 0.7 ps at FF in shift.
- buffer_ports, at global placement, reads the functional SDC, and skips input ports that the
  SDC holds constant. test_mode was left with no input buffer. scan_en, held there as well, gets
  its tree at placement, so only test_mode failed the port buffer check.

The change
----------

- constraints/flow.sdc leaves test_mode free. Its own paths get the budget that shift mode, the
  only sign-off mode that times them, gives them: 6,500 ps from the pin's input delay reference,
  which is the 10,000 ps shift period less shift mode's 4,000 ps input delay, plus this SDC's
  500 ps input delay, which the bound counts. The reset pins' test-mode paths keep the common
  1,250 ps reset bound.
- flow/place.tcl puts a BUFx2 at the test_mode pin with insert_buffer, before the scan enable
  tree and repair_design.

Nothing before placement reads either file, so the stages up to stitching kept the eighth run's
databases (inputs unchanged).

Stages
------

The checkout of commit 236a448 took the eighth run's build folder up to stitching and ran
``make gds`` with eight threads up to global route and twelve for the router.

========================= ========= ============ ============ ============ ============ =======================
Stage                     Minutes   Setup SS     Setup FF     Hold SS      Hold FF      Repair
========================= ========= ============ ============ ============ ============ =======================
placement                 11.2                                                          scan enable tree, test_mode
                                                                                        buffer, 482 buffers
clock tree                15.6      -306.9 ps    +223.4 ps    -55.1 ps     -42.8 ps
repair                    11.8      +10.6 ps     +262.4 ps    +7.3 ps      +5.0 ps      88 resized, 8 buffers,
                                                                                        1,988 hold buffers
global route              21.8      +5.1 ps      +282.2 ps    +16.2 ps     +8.0 ps      103 resized, 735 hold
                                                                                        buffers, no overflow
detailed route            111.9                                                         0 markers, 854,166 um,
                                                                                        peak 45.5 GB
routed, extracted         (in eco)  +12.1 ps     +295.7 ps    +5.7 ps      -8.0 ps      13 slew pins
ECO, in place             9.4       +12.1 ps     +295.7 ps    +13.4 ps     +1.4 ps      18 flavour changes
eco_route, final, GDS     12.1                                                          882,672 fillers
========================= ========= ============ ============ ============ ============ =======================

After the clock tree the worst setup paths are the test-mode reset paths: core_rst_n into
g_lane[1]'s chain alias registers missed by 306.9 ps, 3,007 endpoints in all. Repair took them to
+10.6 ps with 88 resized cells and 8 buffers. On the repaired database, read with sign-off's mode
SDCs and placement parasitics (own session), the worst setup path is that reset path, at
+10.7 ps in capture and +10.6 ps in shift at SS, and the hold path from test_mode into the TAP's
start synchronizer has +54.4 ps at FF in shift. Sign-off's crossing check passed on the repaired
database (17 of 17 items, its early run with the repaired database in place of the final one).

The router ended with no marker after 1 hour 44 minutes (the stage 1 hour 52 minutes), with
854,166 um of wire and 1,721,259 vias, and its own peak figure was 46,637 MB; the eighth run's
router took 854,138 um and 1,721,060 vias. The ECO's extraction of the routed database missed
hold by up to 8.0 ps at FF and the slew limit at 13 pins, and one round of 18 flavour changes in
place mended both, so every wire was kept; 17 cells differ from the routed database. The flow
started at placement at 03:33 and wrote the GDS at 06:46, 3 hours 13 minutes later.

Sign-off
--------

Sign-off's first full run with --record on the final database started at 06:48, with our own
checks beside it, which all pass: SLVT 26.3%, skew 74.8 ps at SS and 55.5 ps at FF, port flops
-12.0 ps at SS and -8.0 ps at FF from the mean, SRAM hooks 21.5 to 43.6 ps ahead of their pin
flops, utilization 54.22% at the end, chains of 1,274 with four lockups, scan wiring 3.53%, macro
hold with no buffers, and the netlist simulations (shift of all 16 chains, BIST clean and with a
fault, four-state reset).

Every check that had failed on the eighth run now finds nothing to fail, and each of the four
items failed only on its row in signoff/pending, which was still there:

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row fsp:electrical:port_buffers: remove the row
   fail pending/setup/shift/SS: nothing fails under the pending row fsp:slack:setup/shift/SS: remove the row
   fail pending/setup/capture/SS: nothing fails under the pending row fsp:slack:setup/capture/SS: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row fsp:slack:hold/shift/FF: remove the row

Its timing sessions read these worst slacks:

========= ================ ================ ================ ================
Mode      Setup SS         Setup TT         Setup FF         Hold FF
========= ================ ================ ================ ================
func      +12.1 ps         +256.3 ps        +292.3 ps        +1.4 ps
shift     +103.6 ps        +402.8 ps        +566.3 ps        +1.4 ps
capture   +12.1 ps         +235.7 ps        +292.3 ps        +1.4 ps
bist      +12.1 ps         +256.3 ps        +292.3 ps        +1.4 ps
========= ================ ================ ================ ================

Hold at SS is +13.4 ps and at TT +7.2 ps in every mode. The worst path delay group in shift and
capture is core_rst_n through the test-mode side of the core reset multiplexer, at +103.6 ps at SS.
The drop analysis reads 3.84 mV worst on VDD (0.55%) and 4.48 mV on VSS (0.64%) at 51.7 mW.

scan_en on the routed database (``make scan-enable-delay``, own session, capture mode at SS):

========================================= ================= ================
Pins                                      After the pin     Worst slack
========================================= ================= ================
20,384 core_clk, apb_clk and tck flops    132.4 to 493.1 ps +89.2 ps (core_clk), +136.1 ps (apb_clk), +224.5 ps (tck)
3 lane clock gates                        157.4 to 190.5 ps
========================================= ================= ================

The four rows were removed from signoff/pending (commit 41627c9), and a second full run with
--record on the same databases started at 08:03, beside the first for its first hour, and ended
at 10:20 with one check failed:

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 6313 s
           fail slew/func/TT: 65.184 ps (at most 60), g_lane[2].u_lane/u_extractor/output_entry[11][14]$_DFFE_PP_/CLK; 37 of 20451 pins over
   SIGNOFF FAIL fsp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same item failed in shift, capture and bist, on the same pin, and the first run failed it
too. Sign-off holds every register clock pin to 60 ps of slew at the typical corner, and no stage
of the flow timed that corner. So nothing of the ninth run's first layout is signed off.

Clock-pin slew at the typical corner
------------------------------------

An own session (sign-off's typical views, its TT parasitics and the func SDC, on its copy of the
final database) found the 37 pins on two leaf nets of the lane clocks, each a BUFx8 with 30 flops:

============================================ ========== ============ ================ ==============
Leaf buffer                                  Worst pin  Pins over 60 To its pins'      Pins' spread
                                                                     median
============================================ ========== ============ ================ ==============
clkbuf_leaf_4 of g_lane[2]'s lane_clk        65.2 ps    20           11.8 um          6.4 x 9.4 um
clkbuf_leaf_51 of g_lane[1]'s lane_clk       63.9 ps    17           12.8 um          6.1 x 13.0 um
============================================ ========== ============ ================ ==============

The next leaf reads 53.9 ps. The tree builder put every leaf buffer of each of these lanes'
gated clock on one column, at x = 114.3 um in lane 1 and 194.5 um in lane 2, 17 um east of
each lane's west edge, so the buffers of flops further west drive wires of 6 to 15 um, and the placement there is not
dense (46% to 64% in 2 um columns). The buffer's own output has 31 ps: the wire sets the slew at
the far pins. A faster flavour of the buffer, tried in the same session, leaves 63.2 ps and
61.9 ps, so no change in place can mend it.

The eco stage (flow/eco.tcl) now reads the typical views as a third corner. A clock buffer that
drives a register clock pin within 5 ps of the limit there is moved to the median of its pins,
and the legalizer finds it a site. That change cannot keep the wires, so the ECO then routes
the whole design again from the kept guides, as the sixth run's did. The lock before
legalization now keeps only cells whose master and place are unchanged, so that moved and
resized cells are legalized too (commit 39844cd).

The ECO rerouted
----------------

A checkout of commit 39844cd with the same build folder ran ``make gds``. Every stage up to the
route kept its database (inputs unchanged), and the eco stage and those after it ran again, with
eight threads and twelve for the router.

========================= ========= ============ ============ ============ ============ =======================
Stage                     Minutes   Setup SS     Setup FF     Hold SS      Hold FF      Repair
========================= ========= ============ ============ ============ ============ =======================
ECO, in place             (in eco)  +12.1 ps     +295.7 ps    +13.4 ps     +1.4 ps      18 flavour changes, as
                                                                                        before
ECO, moves and repair     27.2                                                          2 leaf buffers moved
                                                                                        11.8 and 12.8 um, 5 slew
                                                                                        buffers, 437 hold buffers
eco_route                 117.0     +8.0 ps      +293.2 ps    +18.7 ps     +4.7 ps      0 markers, 854,315 um,
                                                                                        1,722,780 vias
final, GDS                7.3                                                           881,599 fillers
========================= ========= ============ ============ ============ ============ =======================

The eco stage found the 43 pins over 55 ps at the typical corner on the two leaf nets, and after
its in-place round the same 43. It moved the two buffers; repair_design then found 5 slew
misses, repair_timing no setup miss and 438 hold endpoints under its 8 ps margin, which took 437
buffers. On the global routes' estimate the typical clock-pin slew was at most 39.3 ps. The
router ended with no marker after 1 hour 45 minutes, at a peak of 46.7 GB for the stage (the
router's own figure 47,787 MB, with swap in use), and the GDS was written at 19:24. The design
has 168,346 instances with taps.

An own session on the rerouted database (its extraction, the typical views, the func SDC) finds
the typical clock-pin slew at most 56.0 ps, on g_lane[2]'s clkbuf_leaf_59, which the ECO did
not move (53.9 ps on the first layout): under the limit, but within the ECO's margin, since the
second route changed that net's wires. The moved buffers' flops now read under 50 ps.

Own checks on the rerouted database all pass: SLVT 26.2%, skew 73.8 ps at SS and 54.5 ps at FF,
port flops -11.5 ps at SS and -7.3 ps at FF from the mean, SRAM hooks 21.1 to 42.9 ps ahead of
their pin flops, utilization 54.27% at the end, chains of 1,274 with four lockups, scan wiring
3.56%, macro hold with no buffers, and the netlist simulations. scan_en (``make
scan-enable-delay``, capture at SS) reaches the flops 131.7 to 492.5 ps and the lane clock gates
156.6 to 190.0 ps after the pin, with +89.8 ps to the core_clk flops, +140.7 ps to the apb_clk
flops and +227.8 ps to the tck flops.

Sign-off's full run with --record on the rerouted final database, in a checkout of commit
39844cd with twelve jobs and our own checks beside it, started at 19:34 and ended at 21:57:

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 6016 s
   PASS  routing      6 of 6 items passed, 8497 s
   SIGNOFF PASS fsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========= ================ ================ ================ ================
Mode      Setup SS         Setup TT         Setup FF         Hold FF
========= ================ ================ ================ ================
func      +8.0 ps          +249.3 ps        +289.7 ps        +4.7 ps
shift     +109.9 ps        +408.2 ps        +570.9 ps        +4.7 ps
capture   +8.0 ps          +236.6 ps        +289.7 ps        +4.7 ps
bist      +8.0 ps          +249.3 ps        +289.7 ps        +4.7 ps
========= ================ ================ ================ ================

Hold is +18.7 ps at SS and +12.1 ps at TT in every mode. The worst setup path at SS in func,
capture and bist is core_rst_n into the TAP's core reset synchronizer, and in shift core_rst_n's
test-mode reset paths. The worst typical clock-pin slew in the timing sessions is 56.0 ps, on
g_lane[2]'s chain_alias[18][1] flop. The run's other figures: 159,914 placed cells, 54.27%
utilization, 51.71 mW, 3.84 mV drop on VDD (0.55%) and 4.48 mV on VSS (0.64%), 854,315 um of
wire with 1,806 um on M7 and none above, 0 DRC violations. Its figures are runs/signoff.csv.
