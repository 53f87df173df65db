Suhail-FSP integration notes
============================

Suhail-FSP is the flat ASAP7 block ``fsp``. It takes segmentation labels on a 128-bit stream at its west edge and sends polygons on a 64-bit AXI4-Stream at its east edge, with APB, scan and JTAG along the south edge. It has three tracer lanes and nine SRAM macros and runs at 800 MHz at the slow corner (SS, 0.63 V, 100 C). The views for chip integration come from the final database of the fifth routed run, on which ``signoff run signoff/fsp.toml`` ended SIGNOFF PASS at commit 04dcc0b (run record Fifth routed run, section Sign-off verdict). Unless a figure names another run, it is from that database.

Outline
-------

The outline is a rectangle with its origin at (0, 0). The core sits 1.080 um inside the die on every side.

================================ ==========================================
Item                             Fifth routed run
================================ ==========================================
die                              259.632 x 216.810 um (56,290.8 um2)
core                             257.472 x 214.650 um (55,266.4 um2)
aspect                           1.198
utilization                      53.00% at the start, 54.81% at the end
signal layers                    M1 to M7 (no signal wire above M7)
power only                       M8 and M9
================================ ==========================================

The macros stand in three lane columns, west to east. Their origins and orientations, from the final DEF, are:

====== =================== ==================== ==================== ===========
Lane   Macro               Master               Origin (um)          Orientation
====== =================== ==================== ==================== ===========
0      chain-end table     fakeregfile_128x64   (17.088, 182.112)    MY
0      split stack         fakeram7_64x28       (17.088, 84.720)     MY
0      point store         fakeram7_2048x39     (73.200, 49.104)     R0
1      chain-end table     fakeregfile_128x64   (93.600, 182.112)    MY
1      split stack         fakeram7_64x28       (93.600, 84.720)     MY
1      point store         fakeram7_2048x39     (149.712, 49.104)    R0
2      chain-end table     fakeregfile_128x64   (170.064, 182.112)   MY
2      split stack         fakeram7_64x28       (170.064, 84.720)    MY
2      point store         fakeram7_2048x39     (226.176, 49.104)    R0
====== =================== ==================== ==================== ===========

Signal pins
-----------

flow/floorplan.tcl places the pins of each group evenly over a span of its edge, in bit order, each centred on a routing track. Every pin is a 0.192 by 0.024 um rectangle at the die edge, on M4 at the west and east edges and on M5 at the south edge. The north edge has no pins. Positions below are the pin centres along the edge, measured from the south-west corner, as read from the fifth run's final DEF.

============================= ====== ===== ==== =================== ========= ==================================================================
Group                         Edge   Layer Pins Span (um)           Pitch     Order along the edge
============================= ====== ===== ==== =================== ========= ==================================================================
mask port                     west   M4    136  2.796 to 214.044    1.584     mask_ready, mask_valid, mask_sof, mask_eor, mask_camera[0..3], mask_labels[0..127], south to north
polygon stream                east   M4    67   3.612 to 213.180    3.168     poly_tready, poly_tvalid, poly_tlast, poly_tdata[0..63], south to north
scan and test                 south  M5    34   11.772 to 102.492   2.736     scan_in[0..15], scan_en, test_mode, scan_out[0..15], west to east
core clock and reset          south  M5    2    127.212, 132.444    5.232     core_clk, core_rst_n
APB                           south  M5    90   151.020 to 233.244  0.912     apb_clk, apb_rst_n, then the APB signals sorted by bit number
JTAG                          south  M5    5    240.444 to 252.876  3.120     tck, trst_n, tms, tdi, tdo
============================= ====== ===== ==== =================== ========= ==================================================================

The APB signals are sorted by bit number alone, so the buses interleave. Every bit 0 comes first (apb_paddr[0], apb_penable, apb_pprot[0], apb_prdata[0], apb_pready, apb_psel, apb_pslverr, apb_pstrb[0], apb_pwdata[0], apb_pwrite), then every bit 1, and the last pins are the upper bits of apb_prdata and apb_pwdata.

Power pins and bumps
--------------------

VDD and VSS are pins on M9. Each is a set of 1.6 um straps that run north to south over the core (214.668 um long, from y = 1.071 to 215.739 um), one strap of each net every 6.25 um, with VSS 3.125 um west of VDD. VDD has 41 straps with centres from x = 5.205 to 255.205 um, and VSS 42 from x = 2.080 to 258.330 um. M8 carries the same mesh at right angles, and M5 to M7 straps and the M1 and M2 rails take the current down to the cells.

The drop analysis assumes bumps at a 50 um pitch over the block, VDD and VSS in a checkerboard, each with a 16 um pad that lands on the M9 straps of its own net beneath it. That grid has six columns at x = 3.643, 53.642, 103.642, 153.643, 203.643 and 253.643 um and five rows at y = 8.405, 58.405, 108.405, 158.405 and 208.405 um, 15 bumps of each net, with VDD at (3.643, 8.405). Each column lies midway between a VDD and a VSS strap, so a pad of either net finds straps of its own net beneath it in every row. The pads of the outer columns reach past the die edge, by 4.4 um at the west and 2.0 um at the east. The chip's bump grid must keep this phase over the block, or the drop must be computed again with the real positions.

From these bumps sign-off's drop check gave a worst static drop of 6.23 mV on VDD (0.89%) and 6.36 mV on VSS (0.91%) at 48.87 mW, its power on the workload run at TT (fifth routed run, full sign-off). The limit is 2.4% at peak power, which is 3% at 1.25 times peak. These figures count the block's grid from the M9 straps down. The drop in the bumps, the package and any chip-level metal above M9 adds to them and must come out of the same 3% at chip level.

Clocks
------

The three clocks are asynchronous to each other in mission mode. Every crossing between them is a level into a two-flop synchronizer, a word held under a four-phase handshake, or a flag read only after a synchronized level, and the constraints bound each crossing to one core period (1,250 ps) with no hold check.

======== ========== ================================= =============== ========= ======= ===========
Mode     core_clk   apb_clk                           tck             test_mode scan_en BIST select
======== ========== ================================= =============== ========= ======= ===========
func     1.25 ns    5 ns                              20 ns           0         0       0
shift    10 ns      10 ns, the same tester clock      10 ns, the same 1         1       free
capture  1.25 ns    5 ns                              20 ns           1         0       free
bist     1.25 ns    5 ns                              20 ns, running  0         0       1
======== ========== ================================= =============== ========= ======= ===========

In shift mode the tester drives core_clk, apb_clk and tck from one 100 MHz clock, so the constraints time them together, with full setup and hold checks on the scan hops between them. tck must pulse with that clock, because one chain holds the two tck flops of the TAP's done synchronizer (Test access, below). The BIST select is the output of the buffer ``u_bist/u_active_buf``, which each mode's constraints hold by case analysis where the table gives a value.

The core domain's clock arrives at its registers with a mean insertion delay of 353.4 ps at SS and 204.2 ps at FF, with 55.9 ps and 42.5 ps of skew, and the 136 mask-port flops lie within +13.8 ps and +6.8 ps of that mean (own clock check, fifth routed run, extracted parasitics). The limits are 80 ps of skew and 30 ps for the port flops.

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

======================================================================= ======== ====================== =========================================
Ports                                                                   Clock    Budget outside         Notes
======================================================================= ======== ====================== =========================================
mask_valid, mask_labels, mask_camera, mask_sof, mask_eor (in)           core_clk 815 ps                 136 port flops held within 10 um of their pins
mask_ready (out)                                                        core_clk 815 ps                 comes straight from a flop
poly_tready (in)                                                        core_clk 500 ps
poly_tvalid, poly_tdata, poly_tlast (out)                               core_clk 560 ps
APB inputs (apb_psel to apb_pprot)                                      apb_clk  2,000 ps (40%)
APB outputs (apb_prdata, apb_pready, apb_pslverr)                       apb_clk  2,000 ps (40%)          one wait state on every access
scan_en, test_mode, scan_in (in), scan_out (out)                        core_clk 500 ps (40%)           4,000 ps on the 10 ns shift clock
tms, tdi (in), tdo (out)                                                tck      8,000 ps (40%)         tdo changes on the falling edge of tck
core_rst_n, apb_rst_n, trst_n (in)                                      own      0 ps                   at most 1,250 ps from pin to synchronizer
======================================================================= ======== ====================== =========================================

The skew between the chip's clock at these registers and at the logic outside is part of the outside's share. On the delivered database sign-off's timing met every path in every mode at SS, TT and FF, with a worst setup slack of +24.8 ps at SS and a worst hold slack of +4.6 ps at FF (fifth routed run, full sign-off).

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

The sixteen chains hold 18,680 scan flops, 1,167 or 1,168 to a chain, and five lockup latches (DLLx1) where a chain changes clock domain (chain definition of the fifth routed run). The 61 flops with an asynchronous reset (the reset synchronizers and the TAP's registers outside its two synchronizers) are not scanned.

========================================= ============ ======= =============================================
Chains                                    Flops        Lockups Clock sections, scan_in to scan_out
========================================= ============ ======= =============================================
0, 2, 4, 6, 9, 13, 14, 15                 1,167 each   0       core_clk
1, 3, 5, 7, 8, 11                         1,168 each   0       core_clk
10                                        1,168        2       core_clk 817, apb_clk 350, core_clk 1
12                                        1,168        3       core_clk 1,132, apb_clk 33, tck 2, core_clk 1
========================================= ============ ======= =============================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001.

=========== ===== ====================================================================
Instruction Code  Data register
=========== ===== ====================================================================
IDCODE      0001  32 bits, 0x1F5A0001, selected by a TAP reset
BIST        1000  11 bits: bit 0 start, bit 1 done, bits 2 to 10 a fail bit per macro
BYPASS      1111  one bit, also selected by every other code
=========== ===== ====================================================================

The BIST runs March C- on all nine macros at once at core_clk. Once the core has gone quiet, the March and its last compare take 20,484 core_clk cycles, 25.6 us at 800 MHz. In the netlist simulation of the fifth run's final netlist, with the ports idle, done first read 1 on the 24th poll, 26.9 us after start was set. Fail bit 2 + 3l belongs to lane l's point store, 3 + 3l to its chain-end table and 4 + 3l to its split stack, and each reads 1 only for a macro that failed.

Views and corners
-----------------

``make handoff`` (flow/handoff.mk) writes the views from the final database into build/handoff. Each timing view comes from a session with one corner loaded.

============ ================================= ==========================================================================================
View         File                              Content
============ ================================= ==========================================================================================
layout       fsp.gds                           the final stage's GDS, with the SRAMs as empty cells
netlist      fsp.v                             the final netlist without taps, fill and decap, which have supply pins alone
abstract     fsp.lef                           outline, pins and obstructions over every layer that the block uses
timing model fsp_ss.lib, fsp_ff.lib            functional mode at SS and at FF, written without driving cells on the inputs
parasitics   fsp_ss.spef, fsp_ff.spef          the flow's own extraction with the kit's rules, at SS and at FF
constraints  constraints/fsp_MODE.sdc          one file for each of func, shift, capture and bist, written by the timer in an SS session, with the port delays held against the layout's mean clock arrival
scan chains  scan_chains.def, scan_chains.json the chain definition written at stitching, every cell with its scan input and output
============ ================================= ==========================================================================================

Sign-off timed every mode at SS, TT and FF. The views cover SS and FF. They were built from the fifth routed run's final database and read back with ``make handoff-check`` (run record Hand-off views and their read-back). The abstract matches the GDS in size and in all 336 pins, every mode's constraints leave no endpoint unconstrained on the netlist, and the chain files name every scan cell of the netlist.

The timing models are optimistic. OpenSTA writes them at nominal delay, without the 5% on-chip variation that the constraints apply, and a derate put on the model's cell at the top reaches only its clock-to-output arcs. Against flat timing of the final database, the models' input checks are 7 to 29 ps optimistic, and their one clock-to-output table per output gives an early figure up to 29 ps too early. Until a model carries the block's variation, the top should time the block flat, from the netlist and its parasitics, and use the models only for early planning. The reset inputs have no meaningful arc in the models, since their constraint is a maximum delay without clock latency, and the top must treat them as asynchronous.

Estimates
---------

Some figures rest on the SRAMs' views, which are the kit's abstract macros. Their Liberty files give one typical corner, so the constraints derate every SRAM cell delay by 10% (0.90 early, 1.10 late) at every corner, on top of the 5% for all cells. The following are therefore estimates:

- Every slack on a path that starts or ends at an SRAM pin, which is part of the slack figures above in every mode and corner.
- The SRAM-input hold check, met at every one of the 696 macro inputs at FF with no hold buffer on them, worst +7.4 ps (fifth routed run).
- The SRAM clock arrivals against their target of 40 ps ahead of their pin flops, and the read-path budget of 240 ps (the 218 ps access time times 1.1).
- The macros' power. Their Liberty power is removed, and the specification's estimates stand for it instead: 3.5 mW for each 2048x39, 2.5 mW for each 128x64 and 0.8 mW for each 64x28, 20.4 mW for the nine. That is 20.40 mW of the 48.87 mW in sign-off's power check of the fifth routed run (workload run at TT), so the static drop figures rest on it as well.

The kit has no layout for the three SRAM masters. The GDS holds them as empty cells under their master names (the gds stage of the fifth run ignored their LEF cells). Real SRAM layouts and their timing and power views must be put in at chip level, and the figures above checked again with them.

Known limits and open items
---------------------------

The delivered database is the fifth routed run's, signed off at commit 04dcc0b. The repository has moved on since (the slope window in the RTL, hook lines in the clock tree, lane and egress regions at global placement, tck with the tester clock in shift), and no database has yet been built from it to the end, so a rebuild from the current checkout does not reproduce the delivered one.

- The SRAM clock pins of the delivered database miss their target of 40 ps ahead of their pin flops on four pins: lane 0's chain-end table lands 8.3 and 7.4 ps after its pin flops, and lane 1's 16.0 and 16.9 ps ahead. Hold at every SRAM input passes with no buffer on it. The current clock tree puts all twelve pins within the target on its routed database.
- The delivered database counts a straight edge at a half-pixel slope as a vertex a line, so a full-height road with two such edges overflows its lane. The current RTL keeps a slope window and takes 142 words for that road from a tolerance of one pixel.
- The ECO routes the whole design again, and the router peaks at 42.8 GB with jemalloc (47.1 GB without), over the 40 GB that a machine without swap leaves.
- The timing models are optimistic against flat timing (Views and corners, above).
- The repository holds no ATPG patterns and no fault-coverage figure. The netlist simulations shift every chain and run the BIST through the TAP, but capture mode has not been simulated.
- The IDCODE's manufacturer field (bits 11 to 1) is 0, which is not an assigned JEDEC code. The chip team must decide the value and how the block's TAP joins the chip's.
