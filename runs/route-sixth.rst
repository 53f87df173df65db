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
