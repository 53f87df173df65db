Second placement, parent pass off the linker's path
===================================================

The second run (commit 4fe5f7e) is the first one with the parent pass reading the alias table through a read port of its own (see place-first.rst). Everything else was unchanged. Every stage check and the floorplan check passed again.

Timing at SS after detailed placement, with placement parasitics, ideal clocks, 5% derates, the macros' 10% and 30 ps of uncertainty, before any timing repair:

======== ============ ============= ========== ========== ==========
Mode     place-first  place-second  TNS        Hold WNS   Run
======== ============ ============= ========== ========== ==========
func     -68.6 ps     +2.7 ps       0          +17.7 ps   flow/report_timing.tcl
capture  -68.6 ps     +2.7 ps       0          +17.7 ps   flow/report_timing.tcl
shift                 +157.4 ps     0          +17.7 ps   flow/report_timing.tcl
bist                  +143.0 ps     0          +17.7 ps   flow/report_timing.tcl
======== ============ ============= ========== ========== ==========

The worst path now runs from the chain-end table's read-data register to the linker's previous-item registers, the path that the linker's renaming of ends read back from the table is expected to set::

  Startpoint: g_lane[1].u_lane/u_chain_table/rd_data[37]$_SDFFE_PP0P_
  Endpoint: g_lane[1].u_lane/u_linker/prev_item[3][36]$_DFF_P_
                            1193.0   data arrival time
                             2.7   slack (MET)

With 2.7 ps left at placement, the clock tree, its skew and routed parasitics will decide this path. The linker's renaming stage is the first place to look if it fails after routing.

Port slacks, read with report_checks on the placed database in functional mode: mask inputs +315.0 ps, mask_ready +143.0 ps, polygon outputs +338.7 ps, poly_tready +360.0 ps.

============================ =========================
Figure                       place-second
============================ =========================
cells without taps and fill  132,408
LVT, RVT, SLVT               17.6%, 59.7%, 22.7%
repair_design buffers        206 on 95 nets
============================ =========================
