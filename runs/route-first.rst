First routed run
================

The first run from the clock tree to GDS, on the flow of commit e1f2e75 with the reflowed power
mesh. Timing here is the flow's own, on its own SDC (test pins free), at both corners, with the
5% derates and the macros' 10%. It is not sign-off's figure.

Repair after the tree
---------------------

Before repair the worst setup path ran from core_rst_n through the reset bypass into the
linker's records, which capture mode times under the reset's one-period bound::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: g_lane[0].u_lane/u_linker/u_records/chain_alias[29][0]$_SDFFCE_PN1P_
                            -267.7   slack (VIOLATED)

Seven buffers and 124 resized gates took setup to +17.5 ps. Hold repair then found 7,885
endpoints and inserted 10,521 hold buffers, after which setup read -9.4 ps at SS. A count of
what each hold buffer feeds, on the global-route database:

====================================== ========
Hold buffers feeding                   Count
====================================== ========
scan inputs (SI) only                  7,988
scan inputs and logic                  802
mask-port flops                        983
other logic                            1
====================================== ========

Almost all of them sit on the chains' flop-to-flop hops. A hop from QN straight to the next SI
has about 50 ps of clock-to-output at FF, and the chains were ordered by placement before the
tree, so many hops cross from an early leaf to a late one. The hold margin of 15 ps added the
rest. The mask-port flops needed about nine buffers an input, because they arrive about 90 ps
after the mean clock arrival at FF, from which their input delays count.

What would cut them, for the next run: order the chains again after the tree, by leaf net, and
a hold margin nearer the 10 ps uncertainty that the SDC already carries. The port-flop buffers
go away only with the port flops' clock at the mean (runs/clock-tree.rst).

Global route
------------

Global routing needed 15 extra iterations to clear its overflow and ended with none, at 20% of
the derated resources (M2 38%, M3 35%) and 1,061,463 um of wire. The routed estimate then read
-531.5 ps at SS, again on a mask input::

  u_ingress/port_beat[100]$_DFF_P_/D   -531.5

Repair removed 153 hold buffers and resized 94 gates, leaving one endpoint at -79.6 ps and hold
at +8.9 ps (SS) and +5.3 ps (FF):

=============== ============ ============ ============ ============
Stage           Setup SS     Setup FF     Hold SS      Hold FF
=============== ============ ============ ============ ============
after the tree  -267.7 ps    +269.1 ps    -116.5 ps    -95.6 ps
after repair    -9.4 ps      +227.0 ps    +15.7 ps     +14.0 ps
global route    -531.5 ps    -42.2 ps     -24.9 ps     -22.1 ps
after repair    -79.6 ps     +93.2 ps     +8.9 ps      +5.3 ps
=============== ============ ============ ============ ============

Detailed routing started with that one setup miss left for the ECO stage.

Detailed route
--------------

The router ran with twelve threads. Its first iteration took 29.5 minutes and ended at a peak of
45.9 GB::

  [INFO DRT-0199]   Number of violations = 70927.
  [INFO DRT-0267] cpu time = 05:18:05, elapsed time = 00:29:30, memory = 43687.04 (MB), peak = 45858.48 (MB)
  Total wire length = 811252 um.

About half of the markers were end-of-line keep-out and shorts on M2, which later iterations
usually clear. The second iteration reached 47 GB at 20% and the kernel ended the run::

  Completing 20% with 70927 violations.
  stage route: failed with status -9

No later stage had a routed database to work on. For the sign-off run we filled the globally
routed database with flow/final.tcl and streamed it (runs/signoff-first.rst). Yosys then could
not read the final netlist, since each SRAM clock buffer and its net shared one name; the nets
were renamed in that database by a one-off script, as flow/cts.tcl now names them, and the
netlist, DEF and GDS written again.

Next run: the router's memory grows with the design it holds, not only with its threads, so
fewer threads alone may not be enough. The 10,521 hold buffers (7% of the cells) are the first
thing to cut, then a run with eight threads and nothing else on the machine.
