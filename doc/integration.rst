Suhail-FSP integration notes
============================

Suhail-FSP is the flat ASAP7 block ``fsp``. It takes segmentation labels on a 128-bit stream at its west edge and sends polygons on a 64-bit AXI4-Stream at its east edge, with APB, scan and JTAG along the south edge. It has three tracer lanes and nine SRAM macros and runs at 800 MHz at the slow corner (SS, 0.63 V, 100 C). The views for chip integration come from the final database of the sixth routed run, the clean rebuild of commit 91d2a80, whose flow inputs are those of the release commit 0fce8b8 (run records Sixth routed run: clean rebuild of commit 91d2a80, and Release 1.0). A full run of ``signoff run signoff/fsp.toml`` (signoff 1.6d) with --release on that database at the release commit ended SIGNOFF PASS with 29 checks passed, as did the run with --record before it (28 checks, the record not yet compared). Every figure below is from that database unless it names another source.

Outline
-------

The outline is a rectangle with its origin at (0, 0). The core sits 1.080 um inside the die on every side. The outline, the starting utilization and the macro placement below are those of the eighth routed run's floorplan, a clean rebuild of the current RTL, which has 210 more scan flops. The other rows are still the sixth run's.

================================ ========================================== ============
Item                             Value                                      Routed run
================================ ========================================== ============
die                              270.810 x 226.530 um (61,346.6 um2)        eighth
core                             268.650 x 224.370 um (60,277.0 um2)        eighth
aspect                           1.195                                      eighth
utilization at the start         53.00%                                     eighth
utilization at the end           54.77%                                     sixth
signal layers                    M1 to M7 (no signal wire above M7)         sixth
power only                       M8 and M9                                  sixth
================================ ========================================== ============

The macros stand in three lane columns, west to east. Their origins and orientations in the eighth run's floorplan, in DEF terms, are:

====== =================== ==================== ==================== ===========
Lane   Macro               Master               Origin (um)          Orientation
====== =================== ==================== ==================== ===========
0      chain-end table     fakeregfile_128x64   (17.088, 191.808)    FN
0      split stack         fakeram7_64x28       (17.088, 94.416)     FN
0      point store         fakeram7_2048x39     (76.944, 58.848)     N
1      chain-end table     fakeregfile_128x64   (97.344, 191.808)    FN
1      split stack         fakeram7_64x28       (97.344, 94.416)     FN
1      point store         fakeram7_2048x39     (157.152, 58.848)    N
2      chain-end table     fakeregfile_128x64   (177.552, 191.808)   FN
2      split stack         fakeram7_64x28       (177.552, 94.416)    FN
2      point store         fakeram7_2048x39     (237.360, 58.848)    N
====== =================== ==================== ==================== ===========

FN is the master mirrored about its vertical axis (MY in OpenDB), so the chain-end tables and split stacks face east into their lane, and the point stores, at the east side of each column, face west into it.

Signal pins
-----------

flow/floorplan.tcl spreads the pins of each group evenly over a span of its edge, in bit order, and puts each one on the nearest routing track, so neighbouring pitches differ by up to one track. Every pin is a 0.192 by 0.024 um rectangle at the die edge, on M4 at the west and east edges and on M5 at the south edge. The north edge has no pins. Positions below are the pin centres along the edge, measured from the south-west corner, as placed in the eighth routed run's floorplan. The pitch is the mean over the span, with the smallest and largest step in parentheses.

===================== ====== ===== ==== ================== ========================== ==================================================================
Group                 Edge   Layer Pins Span (um)          Pitch (um)                 Order along the edge
===================== ====== ===== ==== ================== ========================== ==================================================================
mask port             west   M4    136  2.844 to 223.692   1.636 (1.584 to 1.680)     mask_ready, mask_valid, mask_sof, mask_eor, mask_camera[0..3], mask_labels[0..127], south to north
polygon stream        east   M4    67   3.660 to 222.876   3.321 (3.264 to 3.360)     poly_tready, poly_tvalid, poly_tlast, poly_tdata[0..63], south to north
scan and test         south  M5    34   12.252 to 106.860  2.867 (2.784 to 2.880)     scan_in[0..15], scan_en, test_mode, scan_out[0..15], west to east
core clock and reset  south  M5    2    132.684, 138.156   5.472                      core_clk, core_rst_n
APB                   south  M5    90   157.596 to 243.276 0.963 (0.960 to 1.056)     apb_clk, apb_rst_n, then the APB signals sorted by bit number
JTAG                  south  M5    5    250.764 to 263.772 3.252 (3.216 to 3.312)     tck, trst_n, tms, tdi, tdo
===================== ====== ===== ==== ================== ========================== ==================================================================

The APB signals are sorted by bit number alone, so the buses interleave. Every bit 0 comes first (apb_paddr[0], apb_penable, apb_pprot[0], apb_prdata[0], apb_pready, apb_psel, apb_pslverr, apb_pstrb[0], apb_pwdata[0], apb_pwrite), then every bit 1, and the last pins are the upper bits of apb_prdata and apb_pwdata.

Power pins and bumps
--------------------

VDD and VSS are pins on M9. In the eighth routed run's grid each is a set of 1.6 um straps that run north to south over the core (224.388 um long, from y = 1.071 to 225.459 um), one strap of each net every 6.25 um, with VSS 3.125 um west of VDD. VDD has 43 straps with centres from x = 5.205 to 267.705 um, and VSS 43 from x = 2.080 to 264.580 um. M8 carries the same mesh at right angles (36 straps of each net), and M5 to M7 straps and the M1 and M2 rails take the current down to the cells.

The drop analysis assumes bumps at a 50 um pitch over the block, VDD and VSS in a checkerboard, each with a 16 um pad that lands on the M9 straps of its own net beneath it. That grid has six columns at x = 9.893, 59.892, 109.892, 159.893, 209.893 and 259.892 um and five rows at y = 13.265, 63.265, 113.265, 163.265 and 213.265 um, 15 bumps of each net, with VDD at (9.893, 13.265). Each column lies midway between a VDD and a VSS strap, so a pad of either net finds straps of its own net beneath it in every row, and every pad lies inside the die. flow/power_sources.py derives this grid from the power grid, and its check finds the sign-off configuration's bump points current for the eighth run's grid. The chip's bump grid must keep this phase over the block, or the drop must be computed again with the real positions.

On the sixth run's grid and bumps, sign-off's drop check gave a worst static drop of 3.73 mV on VDD (0.53% of the 0.70 V in its analysis) and 4.55 mV on VSS (0.65%), both at a chain-end table near the north edge, at 51.40 mW, its power on the workload run at TT. The limit is 2.4% at peak power, which is 3% at 1.25 times peak. These figures count the block's grid from the M9 straps down. The drop in the bumps, the package and any chip-level metal above M9 adds to them and must come out of the same 3% at chip level.

Clocks
------

The three clocks are asynchronous to each other in mission mode. Every crossing between them is a level into a two-flop synchronizer, a word held under a four-phase handshake, or a flag read only after a synchronized level, and the constraints bound each crossing to one core period (1,250 ps) with no hold check.

======== ========== ================================= =============== ========= ======= ===========
Mode     core_clk   apb_clk                           tck             test_mode scan_en BIST select
======== ========== ================================= =============== ========= ======= ===========
func     1.25 ns    5 ns                              20 ns           0         0       0
shift    10 ns      10 ns, the same tester clock      10 ns, the same free      free    free
capture  1.25 ns    5 ns                              20 ns           1         free    free
bist     1.25 ns    5 ns                              20 ns, running  0         0       1
======== ========== ================================= =============== ========= ======= ===========

In shift mode the tester drives core_clk, apb_clk and tck from one 100 MHz clock, so the constraints time them together, with full setup and hold checks on the scan hops between them. tck must pulse with that clock, because chain 13 holds the two tck flops of the TAP's done synchronizer (Test access, below). The table gives the values that each mode's constraints hold by case analysis, and free where a pin is left free so that its paths are timed. In operation test_mode is high in shift and capture, and scan_en is high in shift and low in capture. The BIST select is the output of the buffer ``u_bist/u_active_buf``.

The core domain's clock arrives at its 19,791 registers with a mean insertion delay of 359.6 ps at SS and 206.9 ps at FF, with 39.7 ps and 34.3 ps of skew, and the 136 mask-port flops lie within 13.1 ps and 3.5 ps of that mean, in every mode (own clock check on the final database with the flow's extraction). The limits are 80 ps of skew and 30 ps for the port flops. Every SRAM clock pin arrives 20.0 to 44.1 ps ahead of the mean of its own pin flops at SS, against the plan's 40 ps within 20 ps.

Resets
------

The three resets are active low and asserted asynchronously. core_rst_n and apb_rst_n release through their domain's two-flop synchronizer, so the chip may release them at any time, and the domain's registers take their synchronous reset from it. trst_n is the TAP's own asynchronous reset. The minimum lengths cover the synchronizer and two further edges at every lane.

========== ================= =============================================================================================
Reset      Minimum length    What it does alone
========== ================= =============================================================================================
core_rst_n 8 core_clk cycles clears the ingress, lanes, egress, counters and BIST. mask_ready stays low until the APB side
                             has sent the configuration again, and poly_tvalid falls, so a frame on the stream ends
                             without its trailer.
apb_rst_n  4 apb_clk cycles  returns the registers to their reset values and sends them to the core, so frames started
                             afterwards use the reset configuration.
trst_n     1 tck cycle       resets the TAP to IDCODE and clears the BIST start bit, which ends a running BIST.
========== ================= =============================================================================================

Every handshake between domains returns to idle when either side is reset, so the resets may come in any order. While test_mode is high, core_rst_n and apb_rst_n act on their domains directly, without the synchronizers.

Port budgets
------------

The block assumes the following of the logic outside it. Each delay counts from the mean arrival of its clock at the block's own registers, not from the clock pin. A mask input may therefore arrive up to 815 ps after that edge, and the logic that takes mask_ready gets 815 ps of the cycle. Every minimum delay is 0 ps. Every input is taken to be driven by a BUFx2_ASAP7_75t_R and every output to drive 5 fF. Uncertainty is 30 ps for setup and 10 ps for hold, with a 5% on-chip variation derate.

======================================================================= ======== ====================== ============================================================
Ports                                                                   Clock    Budget outside         Notes
======================================================================= ======== ====================== ============================================================
mask_valid, mask_labels, mask_camera, mask_sof, mask_eor (in)           core_clk 815 ps                 136 port flops at x = 7.614 um, within 10 um of their pins
mask_ready (out)                                                        core_clk 815 ps                 comes straight from a flop
poly_tready (in)                                                        core_clk 500 ps
poly_tvalid, poly_tdata, poly_tlast (out)                               core_clk 560 ps
APB inputs (apb_psel to apb_pprot)                                      apb_clk  2,000 ps (40%)
APB outputs (apb_prdata, apb_pready, apb_pslverr)                       apb_clk  2,000 ps (40%)         one wait state on every access
scan_en (in)                                                            core_clk 500 ps (40%)           timed in capture, and 4,000 ps on the 10 ns shift clock in shift
test_mode (in)                                                          core_clk 4,000 ps (40%)         on the 10 ns shift clock in shift, steady from the first shift to the last capture
scan_in (in), scan_out (out)                                            core_clk 500 ps (40%)           4,000 ps on the 10 ns shift clock
tms, tdi (in), tdo (out)                                                tck      8,000 ps (40%)         tdo changes on the falling edge of tck
core_rst_n, apb_rst_n, trst_n (in)                                      own      0 ps                   at most 1,250 ps from pin to synchronizer
======================================================================= ======== ====================== ============================================================

The skew between the chip's clock at these registers and at the logic outside is part of the outside's share. On the delivered database sign-off's timing met every path in every mode at SS, TT and FF. The worst setup slack is +95.4 ps at SS in shift and capture, on a reset input under its one-period bound, and +110.3 ps in func and bist. The worst hold slack is +5.5 ps at FF.

Test access
-----------

Scan, the memory BIST and the TAP are reached through these pins. The one-page test note gives the modes, the shift and capture set-up and the BIST sequence.

============ ===== ============================================================================
Pin          Dir   Use
============ ===== ============================================================================
test_mode    in    high in shift and capture, where it bypasses the reset synchronizers
scan_en      in    high to shift, and opens every lane clock gate
scan_in      in    16 chain inputs, scan_in[n] feeds chain n
scan_out     out   16 chain outputs, scan_out[n] ends chain n
tck          in    JTAG clock, 50 MHz, which must pulse with the shift clock in shift mode
tms, tdi     in    JTAG mode select and data, sampled on the rising edge of tck
tdo          out   JTAG data, changes on the falling edge of tck
trst_n       in    JTAG reset, asynchronous
============ ===== ============================================================================

The sixteen chains hold 20,384 scan flops, 1,274 in each chain, and four lockup latches (DLLx1) where a chain changes clock domain (chain definition of the eighth routed run). The 63 flops with an asynchronous reset (the reset synchronizers and the TAP's registers outside its two synchronizers) are not scanned.

========================================= ============ ======= =============================================
Chains                                    Flops        Lockups Clock sections, scan_in to scan_out
========================================= ============ ======= =============================================
0 to 7, 9 to 12, 14, 15                   1,274 each   0       core_clk
8                                         1,274        2       core_clk 890, apb_clk 383, core_clk 1
13                                        1,274        2       core_clk 1,271, tck 2, core_clk 1
========================================= ============ ======= =============================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001.

=========== ===== ====================================================================
Instruction Code  Data register
=========== ===== ====================================================================
IDCODE      0001  32 bits, 0x1F5A0001, selected by a TAP reset
BIST        1000  11 bits: bit 0 start, bit 1 done, bits 2 to 10 a fail bit per macro
BYPASS      1111  one bit, also selected by every other code
=========== ===== ====================================================================

The BIST runs March C- on all nine macros at once at core_clk. Once the core has gone quiet, the March and its last compare take 20,484 core_clk cycles, 25.6 us at 800 MHz. In the netlist simulation of the sixth run's final netlist, with the ports idle, done first read 1 on the 24th poll, 26.9 us after start was set. Fail bit 2 + 3l belongs to lane l's point store, 3 + 3l to its chain-end table and 4 + 3l to its split stack, and each reads 1 only for a macro that failed.

Views and corners
-----------------

``make handoff`` (flow/handoff.mk) writes the views from a final database into one folder, and ``make handoff-check`` reads them back as chip integration would. The release views were written from the sixth run's final database into build/handoff-rel in 9 minutes 57 seconds, four sessions at a time, and read back in 4 minutes 22 seconds, at commit c605a52. Each timing view comes from a session with one corner loaded.

=========================== ================ =====================================================================================================================================
File                        Bytes            Content
=========================== ================ =====================================================================================================================================
fsp.gds                     313,536,806      the gds stage's GDS, with the SRAMs as empty cells
fsp.v                       45,410,360       the final netlist without taps, fill and decap, which have supply pins alone
fsp.lef                     56,570           outline, pins and obstructions over every layer that the block uses
fsp_ss.lib                  253,546          late model of the functional mode at SS, read with read_liberty -max, written without driving cells on the inputs or loads on the outputs
fsp_ff.lib                  252,842          the same at FF
fsp_ss_min.lib              253,549          early model at SS, read with read_liberty -min beside the late one: the same cell fsp and arcs, with clock-to-output tables from the earliest paths
fsp_ff_min.lib              252,845          the same at FF
fsp_ss.spef, fsp_ff.spef    299,894,026 each the flow's own extraction with the kit's rules, in the netlist's naming (the kit has one set of rules, so the two files are the same)
constraints/fsp_func.sdc    165,640          written by the timer in an SS session after the mode's constraints, with the port delays held against the layout's mean clock arrival
constraints/fsp_shift.sdc   1,860,138        the same for shift
constraints/fsp_capture.sdc 165,585          the same for capture
constraints/fsp_bist.sdc    153,290          the same for bist
scan_chains.json            3,506,588        the chain definition written at stitching, every cell with its scan input and output
scan_chains.def             1,770,284        the same as DEF scan chains
=========================== ================ =====================================================================================================================================

The shift and bist constraints need one change to the kit's LVT, RVT and SLVT sequential Liberty files (``asap7sc7p5t_SEQ_<flavour>_<corner>_nldm_220123.lib``) at every corner. In every ICG cell, the ``when : "(ENA) + (!ENA * SE)";`` line of the combinational_fall timing arc from CLK to GCLK must be removed. With the files as they are, case analysis holds SE at 1 in shift mode and ENA at 1 in bist mode, and OpenSTA then disables the gate's rising clock arc. Every register behind the three lane clock gates and every SRAM clock pin is then unclocked (26,550 unconstrained endpoints in each of the two modes on the fifth routed run's views), and report_checks passes with those paths untimed. Our own timing checks and ``make handoff-check`` (flow/handoff_check.tcl) read the files with this change, as sign-off's timing does.

Sign-off times every mode at SS, TT and FF, and the views cover SS and FF. The read-back found the abstract matching the GDS in outline and in all 336 pins, no GDS metal outside the abstract's obstructions, no unconstrained endpoint in any mode's constraints on the netlist with the sequential Liberty changed as above, no driver with a load left without parasitics, and all 20,178 cells of the chain files (20,174 flops and 4 lockup latches) in the netlist.

Each corner has a late and an early model of the functional mode, both with the cell ``fsp``, by which OpenSTA pairs them. The top reads the late one with ``read_liberty -max`` and the early one with ``read_liberty -min``, and derates the block's instance, or the cell that it is linked to, like any other cell. The early derate then acts on the early model's clock-to-output tables and the late derate on the late model's. The setup and hold arcs already carry the block's 5% (10% on the SRAMs' cell delays), and no cell delay derate reaches them, so no -cell_check derate should go on the block. A derate on the early library's own cell is ignored, and an early model whose cell has another name is silently not used.

Against flat timing of the netlist and SPEF, every input check agrees within 0.05 ps, the late clock to output within 2.2 ps (poly_tdata[32], optimistic) and the early within 1.9 ps (pessimistic), and the read-back ends PASS. The tables treat an output's net as a lumped load at its driver, so a top load behind a resistive wire is slightly underestimated. The early model is right because every output is driven from one flop through buffers, and the Liberty session stops if that ever changes. The reset inputs have no meaningful arc in the models, and the top must treat them as asynchronous.

Estimates
---------

Some figures rest on the SRAMs' views, which are the kit's abstract macros. Their Liberty files give one typical corner, so the constraints derate every SRAM cell delay by 10% (0.90 early, 1.10 late) at every corner, on top of the 5% for all cells. The following are therefore estimates:

- Every slack on a path that starts or ends at an SRAM pin, which is part of the slack figures above in every mode and corner.
- The SRAM-input hold check, met at every one of the 696 macro inputs at FF in every mode with no hold buffer on them, worst +7.7 ps at addr_in[0] of lane 0's split stack (own check on the sixth run's final database).
- The SRAM clock arrivals against their target of 40 ps ahead of their pin flops, and the read-path budget of 240 ps (the 218 ps access time times 1.1).
- The macros' power. Their Liberty power is removed, and the specification's estimates stand for it instead: 3.5 mW for each 2048x39, 2.5 mW for each 128x64 and 0.8 mW for each 64x28, 20.4 mW for the nine. That is 20.40 mW of the 51.40 mW in sign-off's power check (workload run at TT), so the static drop figures rest on it as well.

The kit has no layout for the three SRAM masters. The GDS holds them as empty cells under their master names. Real SRAM layouts and their timing and power views must be put in at chip level, and the figures above checked again with them.

Known limits and open items
---------------------------

The delivered database is the sixth routed run's, signed off as above. Its RTL keeps a slope window in the chain-end word, so a straight edge at a half-pixel slope no longer costs a vertex a line, and its clock tree hangs each SRAM on a line of hook buffers, which puts every SRAM clock pin within its target. The limits that the fifth run's database had on both counts no longer apply. The following are still open:

- The router peaks at 45.4 GB on this netlist with jemalloc, over the 40 GB that a machine without swap leaves.
- The release's ECO routed the whole design again to add its hold buffers, which doubled the routing time of the rebuild. The flow since the release repairs most routed misses in place by cell flavour and routes the design once (run record Seventh routed run).
- The repository holds no ATPG patterns and no fault-coverage figure. The netlist simulations shift every chain and run the BIST through the TAP, but capture mode has not been simulated.
- The IDCODE's manufacturer field (bits 11 to 1) is 0, which is not an assigned JEDEC code. The chip team must decide the value and how the block's TAP joins the chip's.
- A merged ring can cross itself where a region is narrower than a pixel. Every traced boundary is a simple ring, but a contour after the merge of straight runs need not be.
- The timing models cover the functional mode at SS and FF only, and treat each output's net as a lumped load (Views and corners, above).
- The SRAM figures are estimates (Estimates, above).
