Lane columns and the egress strip
=================================

The plan puts the three lanes in columns from west to east, each between its chain-end and
split-stack macros on the west side and its point macro on the east side, with a strip for the
ingress at the west edge, a strip for the egress at the east edge and a control band along the
south edge. Up to now only the mask-port flops were held in place. The fifth routed run's
placement showed what the global placer made of the rest:

- the egress sat between lanes 1 and 2, about 80 um from the east edge, and the 12 um strip
  beside the poly_* pins stayed empty;
- each lane spread into free space next to it. On the fifth run's global placement, 5,246 cells
  of lane 0's linker lay in the ingress strip, 3,621 cells of lane 1's linker in lane 0's column
  north and west of lane 0's point macro, and 1,540 cells of lane 2's simplifier in the egress
  strip.

Regions for global placement
----------------------------

flow/global_place.tcl now gives each lane a region and a group before global placement. The
region is the column between the lane's outermost macro edges, from ``lane_region_floor`` above
the core's south edge to its north edge, and the group holds every instance under the lane's
hierarchy (``g_lane[N]``), its macros included. The egress gets a region over the 12 um strip at
the east edge of the core, as tall as the span of the poly_* pins, and its group holds every
``u_egress`` instance with the buffers of the poly_* ports. Columns, strip and floor come from the
macros, the pins and the core; no instance or coordinate is listed.

The first attempt stopped in the placer's set-up:

::

  [INFO GPL-0014] Region name: lane_0.
  [INFO GPL-0015] Region area:                 14879.435 um^2
  [INFO GPL-0017] Fixed instances area:        13874.532 um^2
  [INFO GPL-0018] Movable instances area:       5780.551 um^2
  [INFO GPL-0019] Utilization:                   575.235 %
  [ERROR GPL-0301] Utilization 575.235 % exceeds 100%.

The 13,874.5 um2 is the area of the nine macros' halo blockages over the whole core, which the
placer charges to every region. A trial that padded each lane's region with boxes over the other
lanes' macros passed that count, but the placer then used the region's bounding box, and lane 1
spread over lane 0's column again. The stage therefore lifts the halo blockages while the placer
runs and puts them back after it. The rows cut around the halos keep legalized cells out, as
before. Each lane's macros must be in its group, since a region's placement sees only its own
group's fixed instances (``Fixed instances: 0`` without them). With both, the set-up reads:

::

  [INFO GPL-0014] Region name: lane_0.
  [INFO GPL-0015] Region area:                 14115.015 um^2
  [INFO GPL-0017] Fixed instances area:         3781.469 um^2
  [INFO GPL-0018] Movable instances area:       5780.551 um^2
  [INFO GPL-0019] Utilization:                    55.940 %

The lane and egress regions are removed again right after global placement. Clock and repair
buffers join no group, and the legalizer keeps every cell outside a group out of its region, so
regions kept through legalization would push a lane's own buffers out of its column. Only the
mask-port column stays, as before. Later stages move cells only by legalization.

The floor of the lane columns
-----------------------------

Under the columns lies the control band, shared by the ingress and the control logic. The
floor's height was chosen on global placement alone, all trials from the same scan database:

========================================== ================
Trial                                      HPWL (um)
========================================== ================
current flow, no regions                   515,607
floor 20 um                                534,284
floor 20 um, ingress held to its strip     549,490
floor 30 um                                524,448
floor 40 um                                522,897
========================================== ================

With a 20 um floor the ingress was drawn out along the band and the west strip, and its own
nets grew from 53,100 to 62,400 um. A 30 um floor let it sit in the south-west corner
(57,800 um). At 40 um the lanes' regions reach 60% utilization against the placer's target
density of 0.62, for only 0.3% less wire, so the floor is 30 um (lanes at 56%). The lanes' own
nets came to 424,800 um against 433,900 um without regions. Moving the egress to the east edge
added about 10,000 um on the nets between the lanes and the egress, since each lane's output
stage now stays in its column and its bus crosses to the strip.

Before and after
----------------

The current flow's figures are from its stage logs (commit 6c4e973, the fifth run's placement
and the hook-line tree). Every stage ran with eight threads. The floor of 20 um was taken through
global route as a first trial, then the floor of 30 um. Slack is the flow's own, on its own SDC,
at SS for setup and at both corners for hold.

=================================== ================== ================== ==================
Figure                              current flow       regions, 20 um     regions, 30 um
=================================== ================== ================== ==================
global placement HPWL               515,607 um         534,284 um         524,448 um
lane cells outside their column     7,994, 5,518,      0                  0
(global placement, lanes 0 to 2)    3,948
egress cells west of the strip      1,088 of 1,088     0                  0
placement repair                    1,881 buffers on   2,065 buffers on   2,053 buffers on
                                    134 nets           172 nets           173 nets
legalized HPWL                      578,513 um         603,072 um         592,506 um
core clock arrivals, mean           190.8 to 446.9 ps, 188.3 to 456.8 ps, 192.2 to 432.6 ps,
                                    412.3 ps           401.5 ps           406.9 ps
repair: setup SS, hold SS, hold FF  +10.6, +13.2,      +10.8, +15.2,      +10.2, +11.0,
                                    +4.5 ps            +4.7 ps            +5.0 ps
hold buffers, repair                2,274              2,355              1,927
global route wirelength             964,306 um         994,330 um         980,950 um
overflow                            0                  0                  0
routed estimate: setup SS, hold FF  -34.1, -3.6 ps     -38.9, -5.8 ps     -32.1, -5.7 ps
after repair: setup SS              +6.3 ps            +6.0 ps            +5.1 ps
after repair: hold SS, hold FF      +11.1, +5.0 ps     +11.8, +5.0 ps     +11.9, +5.0 ps
hold buffers, global route          89                 211                120
hold buffers in all                 2,363              2,566              2,047
=================================== ================== ================== ==================

The 30 um run is the one taken into the flow. Against the current flow it routes 1.7% more wire,
with no overflow (18.1% of the derated resources against 17.6%, M3 at 36.3% against 33.2%),
ends 1.2 ps lower in setup at SS with the same hold at FF, and needs 316 fewer hold buffers. The
20 um run routed 3.1% more wire and needed 203 more hold buffers.

Legalization moves a few cells across a column edge. On the global-route database of the 30 um
run, about 150 of the lanes' 117,605 cells (0.1%) lie outside their columns: 28 gates of each
lane's output stage (u_lane_egress) just east of the lane's own point macro, 21 of lane 0's
linker cells just west of its chain-end table, and 39 repair buffers. The placer had left those
cells over the edge of a macro, and the legalizer put them on the nearer side. All but one of
the 252 egress instances west of the strip are repair buffers on the lanes' buses. A trial that
ended each lane's region at its point macro's pin edge, with the macro still in the lane's group,
read 88% utilization in the lanes and raised global placement HPWL to 569,372 um. It was not
taken further.

Pictures: build/exp/floorplan/place_before.png is runs/place.png of the fifth routed run, and
build/exp/floorplan/place_after.png is ``make picture`` on the placed database of the 30 um run.
Both are build files and not committed. runs/place-regions.png is the same picture as the
second. The lanes stand in their columns, the egress (orange) in the strip at the east edge,
the ingress (red) in the west strip and the south-west corner, and the control logic (cyan) in
the band. The orange cells inside lanes 1 and 2 are the buffers that placement repair put on
the lanes' buses to the egress.

Checks
------

tests/check_floorplan.py holds global placement to both targets: every lane's cells with their
centres in the lane's column and above the floor, and every egress cell and poly_* port buffer
in the strip. It failed on the fifth run's global placement with exit status 1 (lane columns:
7,994, 5,518 and 3,948 cells outside, with the 30 um floor; egress strip: 1,088 of 1,155
outside) and passes all 19 items on the new one. The other checks of ``flow-ci`` pass on the new
databases: the power sources are current, and scan stitching gives sixteen chains of 1,167 to
1,168 flops with four lockup latches where they change domain (five in the current flow).

Not run: detailed routing, the ECO, extraction, sign-off and the project's own clock and
macro-hold checks on this placement. The figures above are the flow's own, at global route.
