Second routed run
=================

The run from the clock tree to GDS after the first routed run (runs/route-first.rst), on the flow
of commit 9ab9768. The first run's detailed route was ended by the machine's memory in its second
iteration; this one set out to cut the cells that routing must carry, above all the hold buffers
on the scan hops. Timing here is the flow's own, on its own SDC (test pins free), at both
corners, with the 5% derates and the macros' 10%. It is not sign-off's figure.

Hold margin
-----------

The hold slack of every scan input (SI) at FF on the clock-tree database, before any repair, with
placement parasitics (an own session, not committed):

=================== ==========
Slack below         SI pins
=================== ==========
0 ps                458
+5 ps               794
+10 ps              2,046
+15 ps              7,268
=================== ==========

That is 18,708 pins in all, with a median of +16.7 ps. A hop between two flops on one leaf
reads +17 to +22 ps, for example::

  g_lane[0].u_lane/info[32]$_DFFE_PP_/QN -> g_lane[0].u_lane/info[35]$_DFFE_PP_/SI
     34.56   clock-to-QN at FF
     10.00   clock uncertainty (the SDC's, for hold)
      6.64   library hold time
     17.72   slack (MET)

The 15 ps margin on top of the SDC's 10 ps of hold uncertainty thus asked for a buffer on most
hops that were already safe. The margin is now 5 ps (flow/repair.tcl), and the stage after
routing repairs whatever extraction still shows. The chains were not ordered again after the
tree: with the smaller margin only 458 hops miss at all, most of them between leaves.

=============== ============ ============ ============ ============ ============
Stage           Setup SS     Setup FF     Hold SS      Hold FF      Hold buffers
=============== ============ ============ ============ ============ ============
after the tree  -267.7 ps    +269.1 ps    -116.5 ps    -95.6 ps
repair, first   -9.4 ps      +227.0 ps    +15.7 ps     +14.0 ps     10,521
repair, now     +9.3 ps      +237.0 ps    +6.3 ps      +3.1 ps      3,241
=============== ============ ============ ============ ============ ============

Global route
------------

A first try held back more of M2 and M3 for pin access (adjustments 0.55 and 0.4, 0.2 above),
since 60% of the first detailed route's markers lay on those layers while M4 to M7 were 2 to
18% used. It was stopped after 42 minutes, still in extra iteration 59 of 100 against overflow,
where the adjustment of 0.25 on every layer had needed 15 and 7 minutes in all. Hot spots that
already overflowed at 0.25 before the extra iterations got worse, so the setting went back to
0.25.

With 0.25, global routing needed 12 extra iterations and ended with no overflow, at 19% of the
derated resources (M2 38%, M3 34%, M4 17%) and 1,024,896 um of wire (1,061,463 in the first
run), in 5 minutes 34 seconds. 138,618 nets were routed.

=============== ============ ============ ============ ============
Stage           Setup SS     Setup FF     Hold SS      Hold FF
=============== ============ ============ ============ ============
routed estimate -195.4 ps    +131.6 ps    -69.8 ps     -56.8 ps
after repair    +5.0 ps      +206.9 ps    +1.5 ps      -17.7 ps
=============== ============ ============ ============ ============

Repair found 518 setup and 331 hold endpoints. It removed 43 buffers, resized 49 gates and
inserted six hold buffers, then stopped short of the hold margin (RSZ-0064): a few hold
endpoints at FF stay up to 17.7 ps short (-40.4 ps in all), for the stage after routing. The
first run had ended at -79.6 ps of setup on a mask input, whose paths then carried 983 hold
buffers.

Detailed route
--------------

The router ran with twelve threads on 146,799 instances and 139,145 nets. The machine had been
given a swap file of 48 GB (not part of the build), since the first run had been ended at 47 GB.
Pin access took 8 minutes; then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          68,836       31.8         45.2
1          26,772       42.2         47.8
2          24,371       28.4         47.8
3          16,945       27.6         47.8
4          15,485       22.5         47.8
========== ============ ============ ============

The swap held the peak: under 1 GB of it was used. But the markers fell by only 9% in the fourth
iteration, which kept 5.5 of the twelve threads busy on average (2 hours 2 minutes of CPU in 22.5
minutes), so a few slow regions set its length. At that rate the router would have needed many
more hours than the session had, and it was stopped in its fifth iteration after 2 hours 45
minutes. The markers of the fourth iteration, by layer:

============== ====== ====== ====== ====== ====== ====== ====== ======
Kind           M2     M3     V3     M4     V4     M5     M6     other
============== ====== ====== ====== ====== ====== ====== ====== ======
eolKeepOut     1,962  1,685         2,479         847    180    15
Short          1,617  1,149  37     957    34     199    100    154
Metal spacing  326    586           214           133    31     5
EOL            479    489           410           152    30     4
Cut spacing                  590           520                  64
Recheck        21     14            2
============== ====== ====== ====== ====== ====== ====== ====== ======

M4 holds the most end-of-line keep-out markers. The SRAMs' pins lie on M4, along one edge of
each macro, and M4 is the lowest clock layer.

Sign-off's rtl check
--------------------

Sign-off's rtl check on the first run's database found 1,139 of 18,398 registers failing (141
whose next state differs and 998 left unmatched) and 12 undecided, while equivalence of the
synthesized and final netlists passed. Its list of points shows the failing registers to be
arrays that synthesis infers as memories, such as frame_number, camera_rows_left,
lane_class_id and hold_beat, or registers that read them. Synthesis also widens some of those
memories: frame_number, twelve words of 16 bits in the RTL, comes out as flops named
frame_number[0..2][0..63].

Two synthesis trials, each checked by sign-off's rtl check alone on an unplaced database of
its netlist (scratch configuration, not committed):

=================================== ============ ============ ==========================
Synthesis                           Differ or    Undecided    Registers without a
                                    unmatched                 partner (RTL / netlist)
=================================== ============ ============ ==========================
as committed (first run's layout)   1,139        12           294 / 304
read_slang --no-implicit-memories   258          23           1,219 / 1,219
memories mapped to flops unwidened  930          15           209 / 221
=================================== ============ ============ ==========================

Without implicit memories the flops are named by a flat index (frame_number[100]), which the
check does not pair with the RTL's frame_number[6][4]. Mapped unwidened, the flops carry the
RTL's names (frame_number[0][0] to [11][15]), yet the check still lists both sides' names as
having no partner. Neither trial clears the check, so synthesis was left as it is and the item
stays open.

Where the markers are
---------------------

A run with the router ended after two iterations (`make ... ROUTE_END_ITER=1`) repeated the
counts above exactly (68,836, then 26,772) and wrote its marker report. Binned in 20 um tiles
(an own scratch script over route_drc.rpt, not committed), 121 tiles hold markers, and the tenth
of them with the most hold 19,974 of the 24,147 markers with a location. Nearly all lie in the
column from x = 0 to 20 um, at the west edge, mostly between y = 40 and 180 um:

================================================ ==========
Nets named in the west column's markers          Count
================================================ ==========
g_lane[0].u_lane/u_linker/u_records              28,874
u_ingress                                        4,832
g_lane[0].u_lane/u_simplifier/u_measure          2,632
VDD and VSS                                      632
================================================ ==========

(A marker names one or two nets.) The picture of the final database (runs/place.png, cells by
unit) shows lane 0's logic and the ingress running right up to the west edge, where the mask
input pins stand in a column, with lane 0's chain table and split stack at x = 17 um. Lane 0's
linker records, the lane's largest block of flops and read multiplexers, thus share the
edge's first 20 um with the mask inputs' wires. A region that short of tracks on M2 to M4
would explain why the router's later iterations gain little there; that reading is not yet
tested. The other two lanes carry few markers. The fix belongs in the floorplan: a keep-out
or lower density along the pin edge, and lane 0's records kept off it, before any further
routing run.

Sign-off on the wired database
------------------------------

`make -j2 signoff FINAL_FROM=route ROUTE_END_ITER=1 SIGNOFF_JOBS=10` took that database (two
router iterations, 26,772 markers) through filler and the GDS, then ran sign-off in full beside
the project's own checks. It is the first sign-off run with every signal net wired, so
extraction, timing and power could run at all. What it had printed when this record was
written:

=============== ======== ===================================================================
Check           Verdict  Detail
=============== ======== ===================================================================
lock            pass
size            pass
design          pass
structure       pass
bench           pass     17 of 17 items
coverage        pass
equiv           pass
mutants         pass
placement       pass
gatesim         pass     24 of 24 items
lvs             open     706 shorts, all from the router's markers; no open net
drc             fail     14 of 17 rules, every marker shown near x = 12 to 20 um, y = 145 to
                         170 um, the router's cluster; the deck ran on 115 of 572 windows
rtl             open     1,139 of 18,398 registers, as in the first run
=============== ======== ===================================================================

Worst slack in the timing sessions that had finished (sign-off's own reports, extracted
parasitics):

======== ====== ============ ============
Mode     Corner Setup (ps)   Hold (ps)
======== ====== ============ ============
func     SS     -33.3        +7.6
func     TT     +131.3       -3.0
shift    SS     +78.5        -199.4
shift    TT     +389.8       -154.5
shift    FF     +551.4       -130.0
capture  SS     -33.3        +7.6
capture  FF     +217.6       -13.8
bist     TT     +131.3       -3.0
bist     FF     +217.6       -13.8
======== ====== ============ ============

The shift-mode hold miss is the APB request's crossing into its core-clock synchronizer::

  Startpoint: u_apb_regs/u_config_request/req$_SDFFE_PP0P_ (apb_clk)
  Endpoint: u_apb_regs/u_config_acknowledge/u_req_sync/first_stage$_SDFF_PP0_ (core_clk)
                                       -0.1994   slack (VIOLATED)

The flow's own SDC does not time that crossing for hold, so no repair saw it. Whether shift
mode should time a synchronizer's D input at all, with scan enable high, is for the shift
constraints to settle; it is open.

Sessions for func at FF, capture at TT and bist at SS had not finished, nor had sign-off's
power, drop, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, routing,
antenna, grid and macros checks, when the session's time ran out; they are not recorded.

Own checks in the same run: SLVT 21.8% (pass), utilization 52.99% at the start and 54.78% at
the end, aspect 1.198 (pass), chains as defined (pass), scan wiring 4.18% of routed wirelength
against 8% (pass; the wires include the router's unresolved shorts), hold at every SRAM input
met at FF in four modes with no hold buffer on those paths (pass; 2,836 hold buffers in the
design), and the netlist simulations: every chain shifted, BIST through the TAP on all nine
macros with the forced fault read alone, and no control output unknown after reset (all pass).

The own clock check on the same final database, with its own extraction
(tests/check_clocks.py), fails:

====== ============ ============ ============== ===================
Corner Flops        Skew (ps)    Port flops     SRAM clock pins
====== ============ ============ ============== ===================
SS     18,325       119.2        +71.6 ps       -50.2 to +21.6 ps
FF     18,325       90.8         +69.1 ps       -33.2 to +14.4 ps
====== ============ ============ ============== ===================

The specification allows 80 ps of skew and 30 ps for the mask-port flops. The tree had read 80 ps
with placement parasitics (runs/clock-tree.rst).
