Third routed run
================

The run from global placement to GDS after the second routed run (runs/route-second.rst), whose
detailed route stalled with its markers gathered along the west edge. It carries two changes:
the mask-port flops' placement region shrunk to their own column, and shift-mode constraints
for the functional inputs of the core_clk and apb_clk crossing. Timing in the first sections
is the flow's own, on its own SDC (test pins free), at both corners, with the 5% derates and
the macros' 10%. It is not sign-off's figure.

The west edge
-------------

The second run's markers lay in the first 20 um of the core's west side. Cell area and signal
pins of its routed database, binned in columns 5 um wide and rows 20 um tall (an own scratch
script over the database, not committed), showed why. The first 10 um held only taps and the
136 mask-port flops, and the next 10 um were packed:

============ ============ ============ ============ ============
Column (um)  Cell area    Pins / um2   Cell area    Pins / um2
             second run   second run   this run     this run
============ ============ ============ ============ ============
0 to 5       2%           0.0          4 to 43%     0.5 to 11
5 to 10      5%           0.5          41 to 48%    11 to 13
10 to 15     96 to 98%    18 to 23     68 to 72%    17 to 19
15 to 20     89 to 95%    27 to 32     54 to 61%    14 to 17
elsewhere    about 58%    about 15     about 58%    about 15
============ ============ ============ ============ ============

(Rows from y = 40 to 180 um, the row beside lane 0's split-stack macro aside. The second run's
figures are from its routed database, this run's from its placed one.) The mask-port flops' region
spanned the whole reach of 10 um from the west edge. It was made after global placement, which had
spread logic over that strip at the target density; the legalizer keeps every cell that is not in a
region's group out of it, so it pushed that logic east of x = 10 um, and lane 0's linker records
and the ingress logic ended at 96% of the area with twice the usual pin density. The region is
now the flops' own column, from x = 7.6 to 10.0 um (flow/global_place.tcl), and the flops stay
where they were fixed.

Shift-mode constraints
----------------------

Sign-off's shift session on the second run missed hold by up to 199.4 ps at SS on functional D
inputs across the core_clk and apb_clk crossing, such as the APB request into its core-clock
synchronizer and the held configuration word into the core's copy. In shift mode both clocks
come from one tester clock and are timed together, and the core clock's tree is about 280 ps
longer than the APB clock's. Scan enable holds every scan flop on its SI input for the whole
of shift, so those D inputs are never captured there. constraints/shift.sdc now sets aside
hold from each of the two clocks to the D inputs of the other's scan flops, named one by one
(18,323 core and 383 APB flops); the scan hops between the two clocks and every flop without a
scan input keep their checks. An own session on the second run's final database with its SS
parasitics from sign-off read shift hold at +10.0 ps (core_clk, on a scan input) and +30.0 ps
(apb_clk) with the new constraints, where sign-off had read -199.4 ps.

Placement to global route
-------------------------

=============== ============ ============ ============ ============ ============
Stage           Setup SS     Setup FF     Hold SS      Hold FF      Hold buffers
=============== ============ ============ ============ ============ ============
after the tree  -241.2 ps    +238.9 ps    -129.1 ps    -104.0 ps
repair          +10.1 ps     +238.9 ps    +9.5 ps      +2.6 ps      3,518
routed estimate -37.3 ps     +228.9 ps    +0.5 ps      -2.6 ps
after repair    +5.5 ps      +228.9 ps    +6.1 ps      +5.0 ps      3,635
=============== ============ ============ ============ ============ ============

The tree spread core_clk's 18,331 clock pins from 188.1 to 477.1 ps (mean 415.6 ps) with
placement parasitics, clock gates and SRAM pins included. Global routing needed one extra
iteration and ended with no overflow, in 30 seconds (5 minutes 34 seconds in the second run),
at 17.5% of the derated resources (M2 37.6%, M3 32.9%, M4 15.4%) and 955,545 um of wire
(1,024,896 in the second run). Repair on the routed estimate found 872 setup endpoints, the
worst at -37.3 ps (-195.4 ps in the second run), and 121 hold endpoints, and ended with both
corners met at the stage's margins.

Detailed route
--------------

The router ran its full schedule with twelve threads on the same machine, with the 48 GB swap
file still in place (not part of the build). Pin access took 7 minutes 27 seconds; then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          42,288       31.0         41.2
1          6,291        35.0         45.6
2          4,535        23.9         45.6
3          92           12.2         45.6
4          9            0.8          45.6
5          9            0.2          45.6
6          0            1.8          45.6
========== ============ ============ ============

Detailed routing converged with no marker after 1 hour 45 minutes in all, where the second run
still had 15,485 markers after five iterations and 2 hours 45 minutes. The peak of 45.6 GB stays
just under the machine's 47 GB, and the swap held under 1 GB of the router's pages while other
jobs ran beside it.
