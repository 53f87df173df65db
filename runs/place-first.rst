First placement, three lanes
============================

The first full run of the flow with three lanes (commit 37a90eb) went from synthesis to detailed placement with every stage check passing: no unconstrained endpoint, every constraint matching an object, legal macros and every supply pin connected. The floorplan check passed all 17 of its items: an outline of 258.4 by 215.7 um (aspect 1.198), 53.0% starting utilization, nine macros in three lane columns, and 136 mask-port flops fixed within 10 um of the west edge. The check was also seen to fail on a deliberately broken copy of the database (a rotated split-stack macro, a port flop moved away from the west edge and poly_tlast on the wrong edge), with four failures and exit status 1, and to exit with status 2 on a missing database. The early sign-off run on the globally placed database passed its sdc, constrained, exceptions and tap checks in all four modes.

Timing at SS, after detailed placement with placement parasitics, ideal clocks, 5% derates, the macros' 10% and 30 ps of uncertainty, before any timing repair:

======== ========== ========== ==========
Mode     Setup WNS  Setup TNS  Hold WNS
======== ========== ========== ==========
func     -68.6 ps   -1,348 ps  +17.7 ps
capture  -68.6 ps   -1,348 ps  +17.7 ps
======== ========== ========== ==========

Every failing path started at the parent pass's running flag in the linker's records and ended at the linker's previous-item registers::

  Startpoint: g_lane[2].u_lane/u_linker/u_records/pass_running$_SDFF_PP0_
  Endpoint: g_lane[2].u_lane/u_linker/prev_item[4][36]$_DFF_P_
     10   12.9   78.4  120.2  475.0 v g_lane[2].u_lane/u_linker/u_records/_15683_/Y (BUFx2_ASAP7_75t_R)
                            1264.6   data arrival time
                             -68.6   slack (VIOLATED)

The flag selected the index of the alias table's one read port between the parent pass and the linker, so it drove 64 multiplexers and sat ahead of the 64-to-1 read on the path of every chain end read back from the table. The flag never changes while a frame is linked, but the path is real to the timer. The parent pass now has a read port of its own, which takes the flag off the linker's path for a few hundred cells a lane. The second placement records the result.

The port paths had room: mask inputs +322 ps, mask_ready +155 ps, poly outputs +306 ps, poly_tready +353 ps, and the SRAM read paths +876 ps. The egress was placed between lanes 1 and 2 rather than at the east edge, which its slack allows. SLVT was 23.3% of 130,956 cells.
