Sixth routed run: clean rebuild of commit 91d2a80
=================================================

The first run of the slope-window RTL (frozen at commit c94b3b4) from synthesis to the routed
database, and the first rebuild of one commit from an empty build folder. A fresh clone of commit
91d2a80 got an empty build folder of its own, and ``make signoff SIGNOFF_ARGS="--record --release"
SIGNOFF_JOBS=12`` started at 10:07. Commit 91d2a80 differs from c94b3b4 in the flow and its
records, not in the RTL. Its one new change to the flow lets eco_route keep a routed database
that the eco stage found nothing to repair, instead of routing it again.

Timing in this record is the flow's own, on its own SDC (test pins free), at both corners, with
the 5% derates and the macros' 10%. It is not sign-off's figure.

Synthesis to global route
-------------------------

The flow is repeatable: the rehearsal of c94b3b4 (runs/runs.rst, rows rehearsal) had run the same
stages through global route in another folder, and the rebuild wrote the same netlist (synth.v
byte for byte) and the same figures at every stage that both ran, up to the last legalized HPWL
(692,501.5 um) and the global route's slack. Synthesis gave 153,666 cells (29,968 um2). The
floorplan's second try met 53% at a core of 268.4 x 223.8 um (die 270.5 x 226.0 um). Scan
replaced 20,174 flops, and stitching built 16 chains of 1,260 or 1,261 with 4 lockup latches.

========================= ============ ============ ============ ============ ===============
Stage                     Setup SS     Setup FF     Hold SS      Hold FF      Repair
========================= ============ ============ ============ ============ ===============
placement (rehearsal)     +46.7 ps                  +13.0 ps                  ideal clocks
clock tree, before repair -268.7 ps    +257.5 ps    -53.3 ps     -43.9 ps
clock tree, repaired      +10.7 ps     +292.6 ps    +13.0 ps     +3.8 ps      2,109 hold buffers
global route              -44.2 ps     +282.8 ps    +9.5 ps      -2.1 ps
global route, repaired    +10.2 ps     +282.8 ps    +9.5 ps      +5.0 ps      113 hold buffers
routed, extracted         +95.3 ps     +295.6 ps    -20.5 ps     -12.7 ps     2 slew pins
========================= ============ ============ ============ ============ ===============

The tree's SRAM hooks landed within 20 ps of their targets (-1.5 to +19.6 ps), each on one line
buffer.

Detailed route
--------------

Twelve threads, with jemalloc, and little else on the machine. Pin access took 7.5 minutes, and
track assignment laid 738,816 vertical and 510,778 horizontal wires from 1,522,653 guides
(1,322,085 in the fifth run). Then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          50,219       39.1         44.8
1          7,940        38.3         45.4
2          5,924        23.7         45.4
3          188          11.6         45.4
4          5            1.2          45.4
5          0            0.1          45.4
========== ============ ============ ============

The router ended with no marker after 1 hour 54 minutes (the stage 2 hours 3 minutes), with
843,736 um of wire and 1,716,726 vias, against 1 hour 20 minutes and 724,761 um for the fifth
run's netlist. The peak is the process's high-water mark (45.4 GB, the router's own figure
46,481 MB), 2.6 GB over the jemalloc trial of the fifth run's netlist (runs/route-memory.rst),
and the larger netlist's first iteration is where it climbs. A machine without swap and with
nothing else on it would hold it; the 40 GB target is not met.

ECO
---

Extraction of the routed database shows setup with 95.3 ps to spare at SS, 85 ps more than at
global route, and hold short by 20.5 ps at SS and 12.7 ps at FF on a few endpoints (-21.7 and
-17.9 ps in all), with 2 pins over their slew limit. The eco stage buffered 7 nets for slew and
put 772 hold buffers on the endpoints under its 8 ps margin: 780 new, moved or resized instances.
It then removed the wires of all 159,824 routed nets for eco_route, which routes the design again
(runs/route-memory.rst gives why).

The eco_route stage routed the repaired design from the kept guides, with twelve threads:

========== ============ ============
Iteration  Markers      Minutes
========== ============ ============
0          50,411       29.9
1          7,838        46.6
2          6,237        17.4
3          158          8.5
4          10           0.7
5          0            0.1
========== ============ ============

It ended with no marker after 1 hour 43 minutes (the stage 1 hour 59 minutes), and extraction
of the routed-again database gave:

=============== ============ ============ ============ ============ ==========
Database        Setup SS     Setup FF     Hold SS      Hold FF      Slew
=============== ============ ============ ============ ============ ==========
routed          +95.3 ps     +295.6 ps    -20.5 ps     -12.7 ps     2 pins
routed again    +95.1 ps     +288.5 ps    +13.5 ps     +5.5 ps      0 pins
=============== ============ ============ ============ ============ ==========

Every endpoint meets setup and hold at both corners with no pin over its slew limit, and hold at
FF keeps 5.5 ps of the 8 ps margin. For part of the second iteration the ECO trial of
runs/route-memory.rst ran beside this stage, and the machine swapped; this stage was held for 6
minutes while the trial went on and was let go once the trial had been stopped. Its peak, 40.8 GB
resident (the router's own figure 41,807 MB), is lower than the route stage's only because part
of it was in swap then, and its minutes are longer than they would be alone.

Final database and own checks
-----------------------------

The final stage placed 868,577 filler cells in 7.3 minutes, and the gds stage wrote the GDS
(313,536,806 bytes) in 43 seconds. Before filler the database holds 169,304 instances: 160,888
standard cells, 9 macros and 8,407 taps (148,289 in the fifth run).

``make signoff`` then ran the project's own checks on the final database, at commit 91d2a80:

=============== ===================================================================================
Check           Result
=============== ===================================================================================
SLVT            25.4% of standard cells (at most 35%)
utilization     53.00% at the start, 54.77% at the end, aspect 1.197
chains          16 chains of 1,260 to 1,261 flops, four lockups where the domain changes, as defined
scan wiring     3.58% of routed wirelength (under 8%)
netlist-bist    BIST through the TAP, clean and with a forced fault: pass, all nine macros read as
                expected at 29,097.3 ns
netlist-shift   FAIL: compile error
netlist-reset   FAIL: compile error
macro hold      met at every macro input at FF in every mode, worst +7.7 ps (lane 0's split stack,
                addr_in[0]), no hold buffer on any macro input
clocks          pass in every mode at SS and FF: core skew 39.7 ps at SS and 34.3 ps at FF,
                mask-port flops -13.1 and -3.5 ps from the mean, SRAM hooks 20.0 to 44.1 ps ahead
                of their pin flops at SS
=============== ===================================================================================

The two compile errors are the fault that commit 01a5e2e mends (Icarus cannot call a package's
void function as a statement, so it cannot read the memory models since their clock watch went
in). With that commit's scripts, run from the main checkout on this run's netlist and chain
definition, both pass: all 16 chains shift their 20,174 flops as defined, and the control outputs
are known for 2,000 core_clk cycles after reset.

Sign-off
--------

The sign-off run that ``make signoff`` started stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A run with --release compares its figures with a committed runs/signoff.csv, so it cannot write
that file itself: a release takes one full run with --record, a commit of the file, and a second
full run with --release, each about three hours on this design. Neither fits in what was left of
the session. A run of the checks that could end in the remaining time then ran on the same
databases (``--only`` with its own folder, which is no sign-off):

=============== ======== ===================================================================
Check           Verdict  Detail
=============== ======== ===================================================================
size            pass     2 of 2 items
design          pass     14 of 14 items
structure       pass     7 of 7 items
bench           pass     17 of 17 items
coverage        pass     12 of 12 items
placement       pass     4 of 4 items
equiv           pass     6 of 6 items, compared with scan_en and test_mode at 0
mutants         pass     29 of 30 over all modules and 19 of 20 in control logic with the
                         bench of 91d2a80; survivors 13 (caught by the bench of 4388774) and 95
crossings       pass     14 of 14 items
gatesim         pass     24 of 24 items
macros          pass     15 of 15 items
drc             pass     3 of 3 items, on 129 of the die's 644 windows; the SRAMs are black boxes
                         taken as their LEF pins
rtl             pass     7 of 7 items
=============== ======== ===================================================================

The run ended ``SIGNOFF PARTIAL fsp (not signed off): 13 passed; not applicable: lock``. Lock had
nothing to compare in the clone's folder. Grid, drop, routing, LVS, parasitics, the
timing, clock and constraint checks, power and the record were not run on this rebuild.

Both full sign-off runs were made on these databases later, from checkouts whose stage keys equal
those of 91d2a80: one with --record, which ended SIGNOFF PASS with 28 checks passed, and one with
--release at commit 0fce8b8, which ended SIGNOFF PASS with 29 checks passed (run record Release 1.0).
