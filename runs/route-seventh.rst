Seventh routed run: repair in place and a compact final database
================================================================

The sixth run, the clean rebuild behind release 1.0, took 6 hours 27 minutes to its GDS and each
full sign-off run about 3 hours (runs/release-1.0.rst). Two things set those times. The ECO put
in 772 hold buffers for 11 routed hold misses and 2 slew misses, and then routed the whole design
a second time (eco_route, 1 hour 59 minutes). And sign-off ran its twelve timing sessions, its
four timing audits and its other sessions on the database one after another, about 2.9 hours in
all, while most of the machine waited.

This run changes three stages and takes the sixth run's netlist, placement and clock tree through
them again. The checkout is commit f60877e with the sixth run's stage outputs up to repair, whose
stage keys equal that commit's, so that ``make gds`` kept them (inputs unchanged) and ran
global_route and everything after it. Timing in this record is the flow's own, on its own SDC
(test pins free), at both corners, as in the sixth run's record.

Why the routed database missed hold
-----------------------------------

The sixth run's routed database, extracted, missed hold at 10 endpoints: 2 at SS (to -20.5 ps)
and 9 at FF (to -12.7 ps). The hold slack of the 777 endpoints under 8 ps there was read again on
the global-route estimate of the same netlist (the global-route database, routed again in a
scratch session). From the estimate to the extraction, slack fell by 1.3 ps at the median, by
6.0 ps at the 90th percentile and by 13.7 ps at worst, except at two chain heads:

============================================================= ====== ========== ========
Endpoint                                                      Corner Estimate   Routed
============================================================= ====== ========== ========
g_lane[0].u_lane/u_extractor/scan[17] (SI), head of chain 5    SS     +9.5 ps    -20.5 ps
u_apb_regs/u_status_acknowledge/u_req_sync/first_stage (SI)    SS     +27.5 ps   -1.2 ps
============================================================= ====== ========== ========

Both are fed from a scan_in port, whose input delay counts from the core's mean clock arrival,
through the port's buffer and a long wire. The head of chain 5 sits on a lane 0 leaf 66 ps after
the mean, and routing moved that leaf's arrival by about 30 ps against the mean. Every other
routed miss was a scan hop or an SRAM input whose launching register or path could take a slower
cell flavour: a trial on the sixth run's routed database, before any change, repaired 9 of the 10
misses that way, each to +3.5 ps or more, and both slew misses by a faster driver. Only chain 5's
head stayed short (-16.1 ps), since its path holds only the port buffer, already in the slowest
flavour, and its own register.

The changes
-----------

- Global route (flow/global_route.tcl) repairs hold to 8 ps instead of 5, and the scan_in ports
  against an input arrival 40 ps earlier than the SDC's, restored after the repair.
- The ECO (flow/eco.tcl) first repairs in place. Cells of one function and drive share their
  layout and pins across the L, R and SL flavours, so a change of flavour keeps every wire. A
  pin over its slew limit takes a faster driver, and a hold endpoint under 1 ps takes a slower
  flavour on its path, from the endpoint back, where the cell's setup slack stays above 20 ps,
  its capturing register last. Rounds repeat until nothing is left to change. Only what this
  cannot repair goes on to the repair with new cells and the second full route.
- The final stage (flow/final.tcl, flow/final_db.tcl) writes the final DEF and then reads the
  final database back from it in a session of its own, with the counts of instances, nets,
  routed nets and pins compared across the two sessions.

Global route and detailed route
-------------------------------

========================= ============ ============ ============ ============ =================
Stage                     Setup SS     Setup FF     Hold SS      Hold FF      Repair
========================= ============ ============ ============ ============ =================
global route              -44.2 ps     +282.8 ps    +9.5 ps      -2.1 ps      as the sixth run
global route, repaired    +10.2 ps     +282.8 ps    +15.6 ps     +8.0 ps      720 hold buffers
routed, extracted         +103.1 ps    +294.3 ps    +3.8 ps      -1.1 ps      2 slew pins
in place, round 1         +103.1 ps    +294.3 ps    +7.4 ps      +0.8 ps      20 flavour changes
in place, round 2         +103.1 ps    +294.3 ps    +7.4 ps      +1.0 ps      1 flavour change
========================= ============ ============ ============ ============ =================

In the sixth run the repaired global route had 113 hold buffers and +5.0 ps at FF, and the routed
database missed by 20.5 ps at SS and 12.7 ps at FF. Global routing had no overflow (1,118,028 um).

The router ran with twelve threads and jemalloc, with only a niced CI run beside it for its
first half hour:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          50,736       21.0         45.4
1          8,049        23.8         46.1
2          6,210        15.5         46.1
3          152          7.9          46.1
4          0            0.6          46.1
========== ============ ============ ============

Pin access took 4.1 minutes, and the router ended with no marker after 1 hour 9 minutes, with
844,046 um of wire and 1,717,827 vias (843,736 um and 1,716,726 in the sixth run). The peak is
the router's own figure, and the process's high-water mark was 45.0 GB, as in the sixth run: the
route stage's memory is unchanged and stays open. The sixth run's router took 1 hour 54 minutes
for the same work with other jobs on the machine.

The ECO
-------

The extraction of the routed database missed hold at 6 endpoints at FF, by 1.1 ps at worst, and
had 2 pins over their slew limit. The repair in place changed 21 cells and no wire:

::

  eco: in place, round 1, 20 flavour changes: fast setup WNS 294.3 ps, TNS 0.0 ps, hold WNS 0.8 ps, TNS 0.0 ps
  eco: in place, g_lane[1].u_lane/u_split_stack/u_macro/wd_in[25] hold 8.9 ps
  eco: in place, round 2, 1 flavour changes: fast setup WNS 294.3 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps
  eco: repaired in place, every wire kept
  eco_route: the eco stage kept every wire, so the routed database is kept

The two slew pins' drivers (a NOR2x1 and an AND3x1 in lane 1's egress) went from R to SL. The
other 17 changes, one for each of 17 endpoints under 1 ps, each took a cell on the endpoint's
path one flavour slower and gained 6 to 11 ps. Eleven of those endpoints are SRAM inputs, ten of
them at lane 1's split stack. The eco stage took
7.0 minutes and eco_route 5.6, against 19.8 and 118.8 minutes in the sixth run.

Four faults of the new stage were found on the way. A return at the top of the script stopped
OpenROAD after the database was written, so the path that keeps a routed database had never run
before. A first repair that took only endpoints under 0 ps left one at +0.0 ps, within a
rounding of sign-off's figure, so endpoints under 1 ps now count. The faster slew drivers pulled
another SRAM input to +0.8 ps, which the second round mended.

The fourth showed only in sign-off. The stage wrote the database of its own session, in which
extraction had rewritten the routed wires and dropped the router's patches: the route stage's
DEF has 264,820 patches (RECT) and 1,696,069 M2 segments in its nets, the eco stage's had none
and 142,635. A first full sign-off run on that database failed drc and lvs and was stopped:

::

  FAIL  lvs          6 of 7 items passed, 822 s
          fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 29.043 um, ...
  FAIL  drc          2 of 9 items passed, 1593 s
          fail rule/M2.S.6: 701 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
          fail rule/M3.S.6: 3358 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
          fail rule/V1.M2.EN.2: 37953 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none

The sixth run never met this, since its eco stage removed every wire. The stage now reads a
fresh copy of the routed database, applies the flavour changes to it (19 cells) and writes that,
and the copy's nets are the route stage's line for line. The same run's own SRAM-input hold
check failed on that database too (-12.2 ps at lane 2's chain-end table at FF), while sign-off's
timing read +6.1 ps of hold at FF in three modes before it was stopped. That failure came from
the read-back database, not from the layout. A database read from DEF has no module hierarchy,
and our timing session, which reads its own SPEF under a slash divider, found most of its nets
there only with a warning for each (STA-1650, net not found) and timed them without
parasitics. With a bar as divider, as sign-off's own extraction writes, it still left 650 clock
nets unread, on the read-back database and on the routed database alike. Our timing session now
stops where a net with a load has no parasitics, and it stopped so on both:

::

  Error: macro_hold.tcl, 3 build/checks/final.spef leaves 159924 nets with no or partial parasitics
  Error: clock_arrivals.tcl, 3 build/checks/eco_route.spef leaves 650 nets with no or partial parasitics

The clock and SRAM-input hold checks therefore read the routed database ahead of filler
(eco_route), whose cells, wires and names are the final database's, with its own SPEF under a
slash divider, on which every net is annotated. Why sign-off's sessions read the flat database
with no such warning was not found.

The final database
------------------

The routed database carries the router's guides and pin access and the tables of every wire
that the ECO ever removed. On the release database, the final database read back from the
final DEF was 376 MB against 588 MB, with the same DEF byte for byte and a netlist with the same
lines in another order. A counts file with one routed net too few stopped the read-back session:

::

  Error: final_db.tcl, 26 final_db: the DEF reads back as 'instances 1037881 nets 161428 wired 161374 pins 336', written as 'instances 1037881 nets 161428 wired 161373 pins 336'

Sign-off starts a session on the database only while its estimate of the memory, which grows
with the database's size, fits 80% of the machine. With the 588 MB database one session ran at
a time: in the release record run, the twelve timing sessions and four audits ran one after
another from 14 minutes to 2 hours 47 minutes, and the routing check's tiles waited between them
until 3 hours 5 minutes.

Sign-off on the seventh run
---------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` on the corrected database (final database
375.8 MB) ran sign-off and our own checks side by side. Sign-off took 1 hour 47 minutes and ended::

  SIGNOFF PASS fsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its timing sessions ran two at a time: the twelve sessions and four audits took 1 hour 25
minutes, from 4 to 88 minutes into the run, against 2 hours 32 minutes in the release's record
run, where they ran one after another. Setup was +103.0 ps at SS and hold +1.0 ps at FF (+95.4 ps and
+5.5 ps on the release database). The routing check's tiles ran last.

Our own checks on the same database:

========================= ====================================================== =======
Check                     Result                                                 Verdict
========================= ====================================================== =======
check-slvt                25.4% of standard cells                                pass
check-utilization         53.00% at the start, 54.75% at the end                 pass
check-chains              16 chains of 1,260 or 1,261, four lockups              pass
check-scan-wiring         3.57% of routed wirelength                             pass
check-macro-hold          696 SRAM inputs at FF in four modes, worst +1.0 ps,    pass
                          no hold buffer on them
check-clocks              skew 39.4 ps at SS and 34.2 ps at FF, mask-port flops  fail
                          -13.3 and -3.5 ps; SRAM hooks 19.2 to 43.9 ps ahead
                          at SS, lane 0's chain-end table write clock 0.8 ps
                          short of 20
netlist-shift, -bist,     as on the release database                             pass
-reset
========================= ====================================================== =======

The hook miss stands in signoff/pending. The clock tree is the release's, and the route that
this flow now keeps, instead of routing the design again, moved that clock pin by 0.8 ps
against its flops. Port slack and the hand-off views were not run on this database.

Stage times
-----------

Wall time and peak memory are the flow's own stage records. The stages up to repair were kept
from the sixth run by their keys, so their times are the sixth run's, taken beside other jobs.

============== ============= ============= ===============================================
Stage          Sixth (min)   Seventh (min) Note
============== ============= ============= ===============================================
synth to       94.7          94.7          kept: synth 17.8, place 17.0, cts 24.5, repair
repair                                     19.7 and five short stages
global_route   18.4          15.1          720 hold buffers against 113
route          123.4         74.0          peak 45.0 GB in the seventh run
eco            19.8          7.0           in place, 21 flavour changes
eco_route      118.8         5.6           kept the wires and extracted
final          7.3           7.5           with the read-back of the DEF
gds            0.7           0.7
total          383.1         204.6
============== ============= ============= ===============================================

With the sign-off run, a rebuild of commit f60877e takes about 5 hours 13 minutes on this machine, against
the 6-hour target and the sixth run's 6 hours 27 minutes plus 3 hours. That figure rests on the
sixth run's times for the stages up to repair, which ran beside other jobs, and on this run's
times for the rest. No clean rebuild of f60877e has run in one session.

Not done
--------

- No clean rebuild of this commit: the stages up to repair are the sixth run's, kept by their
  keys, with the times measured there beside other jobs.
- The route stage's peak is unchanged (45.0 GB), over the 40 GB target.
- Whether the in-place repair suffices depends on the routed misses. Where it cannot repair a
  miss, the ECO falls back to new cells and a second full route, as in the sixth run.
