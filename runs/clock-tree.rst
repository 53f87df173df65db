Scan stitching and clock tree trials
====================================

These runs took the placed design (place-second) through scan stitching and the clock tree. Each
trial was judged on its clock arrivals at SS with placement parasitics, read with the same
midpoint of early and late arrival that the port budgets use. Figures are register clock pins
of core_clk, clock gates left out.

Stitching
---------

The first stitch ordered each region's flops by domain name, so chain 9 ended on the TAP's
done synchronizer, a tck flop. In shift mode that path keeps the one-period bound of the
tck-to-core crossing while scan_out has a 4 ns output delay::

  Startpoint: u_tap/u_done_sync/q$_SDFF_PP0_
  Endpoint: scan_out[9] (output port clocked by core_clk)
                            -2975.6   slack (VIOLATED)

Every chain now starts and ends on a core flop, with the other domains between lockup latches.
The stitch gives sixteen chains of 1,169 to 1,170 flops and six DLLx1 lockups (two each on
chains 8, 9 and 13), and no chain ends on a synchronizer's first stage. Detailed placement after
stitching raised HPWL from 553,000 to 574,000 um, about 3.7%, which bounds the scan wiring.

Clock tree
----------

=============================== ============== ============== ===========================
Trial                           Flops (ps)     Mask-port (ps) SRAM clock pins
=============================== ============== ============== ===========================
stock builder, long-wire repair 422 to 516     448 to 516     on leaf nets, 464 to 564
buffers every 60 um, 30 um      390 to 470     406 to 470     own buffer, 0 to 63 ps late
clusters                                                      against a target 40 ps early
=============================== ============== ============== ===========================

In the first trial the builder balanced the tree and repair_clock_nets then put a buffer on the
long branch to the west edge, 31 ps that the balance never saw::

  clkbuf_5_20_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)       433.63
  wire535/Y (BUFx16f_ASAP7_75t_SL)                          465.46
  clkbuf_leaf_54_core_clk_regs/Y (BUFx8_ASAP7_75t_L)        545.03
  u_ingress/port_beat[99]$_DFF_P_/CLK                       545.65

With -distance_between_buffers 60 the builder buffers long branches itself, and the spread fell
from 94 to 80 ps. The mask-port flops still arrive up to 55 ps after the mean of 415 ps,
because the builder reaches the column at the west edge last.

Each SRAM clock pin loads its net with 25 fF (50 fF for the two pins of the chain-end table),
so hanging it on a leaf net slowed that leaf and its flops by up to 100 ps. Each SRAM now has a
BUFx16f of its own, fed from a tree buffer's input within 40 um. A first version fed the buffer
from any net of the lane's tree, and its passes diverged to 250 ps late, since a far net grows
a long branch that slows its whole subtree. A trial that gave the mask-port flops leaf buffers
of their own in the same way did not settle either: the twelve groups shared tap points and
swung between 370 and 510 ps over four passes, so it was taken out.

Open: the 80 ps spread is at the limit of the specification's skew target, and the mask-port
flops miss their 30 ps window by up to 25 ps at SS. Both are measured again on the routed
database by tests/check_clocks.py.

Scan enable
-----------

The flow's own SDC leaves scan_en and test_mode free so that repair sees shift and capture
paths. repair_design then buffered scan_en's 18,711 loads as a chain of about 40 buffers, 1.4
ns deep, and every SE pin showed a setup miss (20,558 endpoints). Both pins are held by case
analysis in every sign-off mode, so the flow's SDC now cuts paths from them, with that reason
written beside the exception.
