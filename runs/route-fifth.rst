Fifth routed run
================

The route stage and the ECO again, on the fourth run's databases up to global route (synthesis
to global route kept, since their inputs had not changed; runs/route-fourth.rst). Two changes
came into this run:

- the route stage no longer saves the router's guide updates into the database (commit
  637e073's flow, flow/route.tcl);
- the ECO is now two stages, after the first attempt below: eco repairs the routed database and
  removes every signal and clock wire, keeping the guides, and eco_route routes the design again
  from them and extracts it (commit fe2a8b5, flow/eco.tcl, flow/eco_route.tcl).

Timing in this record is the flow's own, on its own SDC (test pins free), at both corners, with
the 5% derates and the macros' 10%, from extraction with the kit's rules. It is not sign-off's
figure unless a section says so.

Detailed route
--------------

Twelve threads, nothing else beside it, the 48 GB swap file in place (not part of the build).
Pin access took 6 minutes; then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          43,428       24.8         44.2
1          6,597        27.5         47.0
2          4,888        17.6         47.0
3          165          9.1          47.0
4          0            0.7          47.0
========== ============ ============ ============

The router converged with no marker after 1 hour 20 minutes. The markers of each iteration are
those of the fourth run: with the same inputs, seed and thread count the router repeats, and
not saving its guide updates changed nothing in its wires.

ECO, first attempt: touched nets only
-------------------------------------

The ECO stage of commit 637e073 read the routed database, whose guides were now global route's
(1,322,085), and extracted it: setup -5.7 ps at SS, hold -17.8 ps at SS and -11.8 ps at FF, five
pins over their slew limit, the fourth run's figures to the tenth. Its repair did what it had done
in the fourth run (3 slew buffers, one threshold-voltage swap, 216 hold buffers), and it removed
the wires of the 219 touched nets. The router read 1,323,284 guides, and then:

- track assignment placed 636,111 vertical and 448,556 horizontal wires, as many as in the route
  stage (635,554 and 448,216), that is, every net's and not only the touched ones';
- the first iteration reached 20% after 8 minutes at 47.4 GB, with the machine swapping, the
  same course as the fourth run's attempt, which had counted 1,689,268 markers at 30% against
  8,431 in the route stage.

It was stopped there. Saving the guide updates was therefore not the cause. The router keeps the
wires that it reads and lays a new track assignment of every net beside them, so a routed
database with a few nets unwired is routed twice over. The ECO was split in two stages so that
the router starts, as in the route stage, from guides and no wires.

ECO, second attempt: repair, then the whole design routed again
---------------------------------------------------------------

The eco stage's repair now keeps a setup margin of 5 ps and a hold margin of 8 ps (0 and 5 ps
before), since the wires near each change will differ once the design is routed again. On the
same extraction it buffered 3 nets for slew, swapped one cell's threshold voltage for the setup
endpoint, and found 778 hold endpoints under the margin, to which it added 819 hold buffers,
ending at +8.0 ps on its estimate; the loop of buffers at the pins that repair leaves found
nothing to do. 823 instances are new, moved or resized. The stage then removed the wires of all
138,944 routed signal and clock nets and wrote the database.

The eco_route stage routed the repaired design from those guides (1,326,059) with twelve
threads, as the route stage does. Pin access took 7 minutes; then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          43,218       25.5         45.3
1          6,799        29.0         47.8
2          4,666        19.9         47.8
3          135          9.3          47.8
4          1            0.9          47.8
========== ============ ============ ============

The router ended with no marker after 1 hour 25 minutes, 724,761 um of wire against the route
stage's 724,316 um. Extraction of the new routing, its SPEF read for each corner:

=============== ============ ============ ============ ============ ==========
Database        Setup SS     Setup FF     Hold SS      Hold FF      Slew
=============== ============ ============ ============ ============ ==========
routed          -5.7 ps      +299.5 ps    -17.8 ps     -11.8 ps     5 pins
routed again    +24.8 ps     +291.3 ps    +14.1 ps     +4.6 ps      0 pins
=============== ============ ============ ============ ============ ==========

On the flow's own figures every endpoint now meets setup and hold at both corners, with no pin
over its slew limit. Setup at SS gained 30.5 ps, more than the repair's one swap accounts for:
the path that missed by 5.7 ps was routed afresh. Hold at FF kept 4.6 ps of the 8 ps margin.
The ECO, from the routed database to the routed-again one, took 1 hour 54 minutes: the eco
stage 15 minutes, eco_route 1 hour 39 minutes (pin access, routing, writing the database,
extraction and the report).

Final database, own checks and sign-off
---------------------------------------

The final stage took the routed-again database to filler (789,587 filler cells) and the GDS:
148,289 instances with taps, 822 more than the fourth run (819 hold and 3 slew buffers). The
netlist holds 2,551 hold buffers in all; setup repair can remove earlier ones, so this is less
than the sum of the stages' insertions.

The project's own checks (`make own-checks` on this final database) all pass:

=============== ===================================================================================
Check           Result
=============== ===================================================================================
SLVT            23.1% of standard cells (at most 35%)
clocks          core skew 55.9 ps at SS and 42.5 ps at FF; mask-port flops +13.8 ps and +6.8 ps
                from the mean; SRAM clock pins -47.8 to +18.1 ps from it at SS
utilization     53.00% at the start, 54.81% at the end, aspect 1.198
chains          16 chains of 1,167 to 1,168 flops, five lockups, as defined
scan wiring     3.90% of routed wirelength (under 8%)
macro hold      met at every SRAM input at FF in every mode, worst +7.4 ps (lane 0's point store),
                no hold buffer on any SRAM input path (fourth run: -0.5 ps on lane 0's chain-end
                table)
netlist sims    scan shift through all 16 chains, BIST through the TAP with and without a forced
                fault, four-state reset: pass
=============== ===================================================================================

Sign-off's slack and electrical checks alone (`signoff run signoff/fsp.toml --only
slack,electrical -j 8`, its own --out; such a run is no sign-off) ran on the final database. Its
timing sessions run one at a time, about five minutes each. All twelve sessions had written
their reports when this record was written, read from their setup, hold and maximum-slew
reports:

======== ====== ============ ============ ================
Mode     Corner Setup (ps)   Hold (ps)    Slew slack (ps)
======== ====== ============ ============ ================
func     SS     +24.8        +18.3        +23.7
func     TT     +251.3       +11.9        +111.4
func     FF     +288.0       +4.6         +149.0
shift    SS     +134.8       +18.3        +23.7
shift    TT     +435.8       +11.9        +111.4
shift    FF     +596.3       +4.6         +149.0
capture  SS     +24.8        +18.3        +23.7
capture  TT     +251.3       +11.9        +111.4
capture  FF     +288.0       +4.6         +149.0
bist     SS     +24.8        +18.3        +23.7
bist     TT     +251.3       +11.9        +111.4
bist     FF     +288.0       +4.6         +149.0
======== ====== ============ ============ ================

Shift mode's worst setup, +134.8 ps at SS, is not a path on the 10 ns shift clock. It runs from
core_rst_n to g_lane[0].u_lane/u_linker/u_records/chain_alias[39][5]/D and is bound by the common
SDC's one-core-period maximum delay on the reset inputs (1,250 ps, with the clock latency of the
reference flop, 382.9 ps, at the start). The test-mode reset bypass takes 49.6 ps, two BUFx16f
across the lane 121.4 ps, the record table's select decode 185.8 ps and the gates before the D pin
201.9 ps, so the path arrives at 1,099.8 ps against 1,234.6 ps. In shift, scan enable holds every
scan flop on SI, so this D input is never captured there and the bound means nothing in that
mode; it matters in capture, which times it the same way with the same slack. The worst paths
that the shift clocks bound are tdo (+710.2 ps, half a cycle) and a lockup-latch hop into
u_apb_regs/status_copy[82]/SI (+4,532.1 ps), both on the constraints of commit 98cc11f, which time
tck with the tester clock (port slack record).

No path or pin in these reports is marked violated. The run then printed its verdicts after
4,980 seconds: slack passed 84 of 85 items and electrical 25 of 26, each failing only on its
pending row (nothing failed under fsp:slack or fsp:electrical); both rows are now removed. The
run's figures: setup slack 0.024842 ns, hold slack 0.004557 ns. Its verdict line reads SIGNOFF
FAIL, as every --only run with a failed check does, with all other checks not run. A full sign-off with
--record on this database (about three hours) did not fit in the session: DRC, LVS, routing and
the other checks were last run on the fourth run's database.

Full sign-off
-------------

Later `make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` ran on the same
databases (every stage kept, since no input had changed since commit dccd5df), so that sign-off
and the project's own checks ran side by side. Sign-off took 12,927 seconds (3 hours 35 minutes):

=============== ======== ===================================================================
Check           Verdict  Detail
=============== ======== ===================================================================
lock            pass     2 of 2 items
size            pass     119,460 cells with buffers and ties aside (at most 150,000)
design          pass     14 of 14 items
structure       pass     7 of 7 items
bench           pass     17 of 17 items
coverage        pass     12 of 12 items
mutants         pass     27 of 30 caught over all modules, 19 of 20 in control logic
gatesim         pass     24 of 24 items
equiv           pass     every output, register and macro input proved equal to the
                         synthesised netlist
rtl             pass     7 of 7 items; 15 of 18,691 registers rest on 64 random runs of
                         20,000 cycles, with no difference
crossings       pass     14 of 14 items
placement       pass     4 of 4 items; farthest cell 12.42 um from a tap (at most 30)
macros          pass     15 of 15 items
grid            pass     7 of 7 items
routing         pass     6 of 6 items; 0 of 140,633 signal nets open, no violation or short,
                         no signal above M7
power           pass     5 of 5 items; 48.87 mW on the workload run at TT
ir              pass     worst drop 6.23 mV on VDD (0.89%) and 6.36 mV on VSS (0.91%), limit 2.4%
drc             pass     3 of 3 items, 258 rules on the deck's sampled windows
lvs             pass     7 of 7 items; 0 of 140,635 nets open, no short
parasitics      pass     3 of 3 items
corners         pass     17 of 17 items
slack           pass     84 of 84 items, with the figures of the table above
electrical      pass     25 of 25 items
clocks          pass     44 of 44 items
sdc             pass     44 of 44 items
constrained     pass     33 of 33 items
exceptions      pass     3 of 3 items
goals           pass     1 of 1 item
record          fail     nothing failed under the pending row fsp:record, which is now removed
=============== ======== ===================================================================

Antenna, frozen, rebuilt, levels and faults had nothing to judge. The verdict was SIGNOFF FAIL
on the record check alone: the run wrote its 17 figures to runs/signoff.csv (setup slack
0.024842 ns, hold slack 0.004557 ns, 724,762 um of wire, 48.87 mW, 18,783.7 um2 of cells), and
the pending row that stood for the missing figures had nothing left under it. With that row
removed, a run that makes the same figures has no failed check.

Sign-off verdict
----------------

`signoff run signoff/fsp.toml -j 8`, without --record, then ran on the same databases at commit
04dcc0b (configuration and pending rows as at commit 1fb1731). It compares the figures it
makes with runs/signoff.csv. It took 11,493 seconds (3 hours 11 minutes) and ended with this line:

::

  SIGNOFF PASS fsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the table above passed again with the same figures. Record passed 19 of 19
items: every figure was measured and recorded, and each of the 17 came out as recorded, to the
digits that it prints (setup slack 0.024842 ns, hold slack 0.004557 ns, 48.867 mW, 7.2476e+05 um
of wire, 18,784 um2 of cells). The three pending rows (placed_instances, half_pixel_slopes and
sram_clock_hooks) are the project's own and stay open, each with its figure. A run with
--release, whose bars leave nothing open, was not made.

Every own check and netlist simulation of `make signoff` passed again with the figures given
above, and the SRAM-input hold check found no hold buffer on any of the 696 macro inputs.

The own drop estimate
---------------------

The pending row ir_estimate stood for an own drop estimate that had read a node at -0.78 V on
the earlier grid (runs/signoff-first.rst). Its script had not been kept. Scratch runs of the
solver on this final database (not committed), with 60 mW spread over the instances by area,
repeated it closely: average 0.664 V against 0.662 V, largest branch current 32.8 mA against 32 mA,
on M6 at y = 88.4 um. The cause is the session, not the grid. With Liberty read, the solver adds
the timer's own power at default activity, about 4.5 W, to the powers set on each instance, and
the report's total shows only the set ones. About 77 mA of the Liberty views' placeholder power
then enters lane 1's split-stack macro through its M4 pins, which makes the low node.

============================================== ============ ======== ===============
Set-up                                         Worst (V)    Drop     Largest branch
============================================== ============ ======== ===============
Liberty read, 60 mW by area, default sources   0.483        31.1%    32.8 mA
as above, sources at the bump feed points      0.377        46.2%    79.2 mA
as above, macros at the specified powers       0.374        46.6%    79.2 mA
no Liberty, bump sources, specified macros     0.6944       0.79%    1.05 mA
no Liberty, 60 mW by area, default sources     0.6990       0.14%    0.12 mA
============================================== ============ ======== ===============

Without Liberty the drop is 0.79%, near sign-off's 0.89%, whose analysis reads no Liberty. The
row is removed. The exact -0.78 V was not reproduced, since the earlier database is gone.

The SRAM clock hooks
--------------------

The hooks still land late (route-fourth.rst gives each macro's arrival against its target), and
they now have a pending row. A scratch trial of the clock-tree stage (not committed) let each hook
buffer reach farther up the lane's tree until it found a tap early enough. The latest hook came
to 20.8 ps late (lane 1's chain-end table), one split stack went 27 ps early, and the core
domain's mean arrival rose by 10 ps, because the hooks' load slowed the tree nets that they joined.
The trial was not taken further.

A second trial (the clock tree of commit 6c4e973 on) fed each hook from a line of buffers that starts beside
the lane's clock gate. Lines taken from the gate's output itself, or from the root nets of the
lane's tree, slowed the lane's 5,385 registers by 20 to 28 ps, since the gate is an ICGx1 and
the root nets span the lane. With a BUFx8 beside the gate as the common root of its lane's three
lines, the core domain's mean arrival rose by 4.4 ps (2.4 ps with a BUFx4, which left the far
hooks about 8 ps later). Each line has a BUFx16f at that root and another every 150 um at most, or
every 60 um where that came nearer the target. Each hook's line spacing and buffer size (BUFx4 to
BUFx16f) were taken from eight trials run on all nine hooks at once. At the clock-tree stage,
with placement parasitics, against the stage's own tree:

========================== =========================== ===========================
SRAM                       Stage's tree (ps late)      Lines from the gate (ps late)
========================== =========================== ===========================
lane 0 chain-end table     +64.2                       +12.9
lane 0 point store         +18.7                       +6.3
lane 0 split stack         +8.9                        -6.7
lane 1 chain-end table     +26.9                       -0.2
lane 1 point store         +25.5                       +7.3
lane 1 split stack         +4.1                        +7.8
lane 2 chain-end table     +29.4                       +17.3
lane 2 point store         +20.4                       +0.1
lane 2 split stack         +5.4                        +4.0
========================== =========================== ===========================

The core domain's clock arrivals went from 190.8 to 445.3 ps (mean 407.9) to 190.8 to 446.9 ps
(mean 412.3), and no hook buffer input saw a slew above 92 ps. The chain-end tables of lanes 0
and 2 stay late because they lie 118 and 124 um from their gate, and the root, one line stage
and the hook take longer than the lane's own tree takes to reach their pin flops.

The clock-tree stage so changed was then run through repair and global route on the fourth
run's placement (the hook-line trial). After the global-route stage's
repair, setup was +6.3 ps at SS and hold +5.0 ps at FF, against +6.1 and +5.0 for the fourth
run's tree, with 2,274 and 89 hold buffers against 2,429 and 118, and no overflow. Its detailed
route ended with no marker after five iterations (1 hour 23 minutes, peak 47.1 GB). On the ECO
stage's extraction, before its repair, setup was -2.0 ps at SS and hold -12.3 ps at SS and
-10.9 ps at FF, against -5.7, -17.8 and -11.8 ps for the fourth run's tree, and the ECO changed
842 instances against 823. Its second routing, final stage and sign-off have not been run.

The clock-tree stage of commit 6c4e973 is this trial's. The own clock check, extended to measure
each hook against the mean of its own pin flops (commit a329c9f), read the trial's routed
database with its extraction at SS: every one of the twelve macro clock pins lands 22.7 to
42.0 ps ahead of its pin flops, within the target of 40 ps +-20 ps (lane 1's split stack
latest, 17.3 ps from the target; the chain-end tables 31.5 to 34.8 ps ahead). At FF they lie
16.9 to 26.3 ps ahead. The same check fails on the fifth run's final database on four pins:
lane 0's chain-end table, whose two clock pins land 8.3 and 7.4 ps after its pin flops, and
lane 1's, 16.0 and 16.9 ps ahead.
