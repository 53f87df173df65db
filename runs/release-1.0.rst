Release 1.0
===========

Release 1.0 of Suhail-FSP is commit 0fce8b8. Its database is the final database of the sixth
routed run, the clean rebuild of commit 91d2a80 (run record Sixth routed run). Sign-off's full run with --record on that
database ended SIGNOFF PASS, and its figures are runs/signoff.csv of 0fce8b8. The release run
(--release) at commit 0fce8b8 on the same databases ended SIGNOFF PASS with 29 checks passed and
nothing open.
Our own checks, the port slack and the hand-off read-back pass, and CI passed on clean clones of
0fce8b8 and 1a96b22.

Commit and database
-------------------

Commit 0fce8b8 differs from 91d2a80 in the bench (macro BIST write and read counts), the
netlist-simulation and hand-off scripts, runs/signoff.csv and the records. The RTL, constraints,
flow scripts and settings are the same, so each flow stage's key, a hash of its command and of
its inputs' content, is the same too. In a checkout of 0fce8b8 whose build folder is the sixth
run's, ``make gds`` ran no stage::

  stage synth: inputs unchanged, kept build/flow/synth.v
  ...
  stage eco_route: inputs unchanged, kept build/flow/eco_route.odb build/flow/eco_route.spef
  stage final: inputs unchanged, kept build/flow/final.odb build/flow/final.def build/flow/final.v
  stage gds: inputs unchanged, kept build/flow/final.gds

All fifteen stages printed that line, at commit 190e03b before the record run and at 0fce8b8
before the release run.

Clean rebuild
-------------

A fresh clone of 91d2a80 with an empty build folder ran ``make signoff`` with twelve threads for
detailed routing and eight for the other stages. Wall time and peak memory are the flow's own
stage records (the largest resident set of any process of the stage).

============== ========== ========= ====================================================
Stage          Minutes    Peak (GB) Note
============== ========== ========= ====================================================
synth          17.8       2.0       ABC 10.4 minutes on one thread
floorplan      0.7        0.8
pdn            5.2        2.7
scan           0.5        1.0
global_place   4.6        1.7
stitch         4.7        1.0       16 chains, 4 lockups
place          17.0       3.6
cts            24.5       4.2
repair         19.7       5.4       2,109 hold buffers
global_route   18.4       6.4       no overflow, 113 hold buffers
route          123.4      45.4      no marker after six iterations
eco            19.8       7.7       772 hold buffers, 7 slew repairs
eco_route      118.8      40.8      no marker; partly in swap beside a trial (see below)
final          7.3        5.6       868,577 filler cells
gds            0.7        1.6
total          383.1
============== ========== ========= ====================================================

The GDS was written 6 hours 27 minutes after the clone. The eco_route stage's peak is lower than
the route stage's only because part of it was in swap while an ECO trial ran beside it, and the
stage was held for 6 minutes then (run record Sixth routed run, section ECO).

Sign-off
--------

Sign-off refuses --record together with --release, since a release run compares its figures with
the committed record. Two full runs were therefore made on the same databases, each with twelve
jobs.

The record run, from a checkout of commit 190e03b (the same flow inputs), with ``make signoff-run
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``, took 3 hours 5 minutes and ended::

  SIGNOFF PASS fsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 17 recorded figures are runs/signoff.csv of commit 0fce8b8.

=========== ====== ======== =============================================================
Check       Items  Seconds  Figures and notes
=========== ====== ======== =============================================================
lock        2      0        the locked limits equal their copies
design      14     111
bench       17     128      99.9% sustained rate, 69,380 cycles in all runs
coverage    12     165      100% of lines and branches, nine exclusions
mutants     2      1,037    30 of 30, 19 of 20 in control logic (survivor 95)
gatesim     24     856
size        2      62       153,657 synthesized cells
equiv       6      551      with scan_en and test_mode at 0
rtl         7      2,254    342 of 61,125 compare points rest on 20,000 random cycles
structure   7      110      4 latches and 5 unread inputs, listed
crossings   14     6,123    7,227 crossings
placement   4      5,958    160,888 placed cells, 54.77% utilization
macros      15     8,499
grid        7      1,789
routing     6      11,127   844,209 um of wire, 1,719,619 vias, 675 um on M7, none above
power       5      6,313    51.40 mW at TT on the workload run, 20.40 mW of it the SRAM
                            estimates
ir          2      7,760    3.73 mV on VDD (0.53%), 4.55 mV on VSS (0.65%)
drc         3      1,518    0 violations on 129 of the die's 644 windows
lvs         7      5,743    metal and vias traced to the cells' pins (no LVS deck in the kit)
corners     17     6,627
parasitics  3      6,613
slack       84     6,625    setup +95.4 ps at SS (shift, capture), +110.3 ps (func, bist);
                            hold +5.5 ps at FF
clocks      44     10,006
electrical  25     6,610
sdc         44     10,007   164,376 timed endpoints, 21 exceptions
constrained 33     10,006
exceptions  3      10,005   29,967 excepted endpoints
goals       1      0
=========== ====== ======== =============================================================

The release run, from a checkout of 0fce8b8 with ``make signoff-run SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12 SIGNOFF_OUT=build/signoff/release`` on the same databases, took 3 hours 0 minutes
and ended::

  SIGNOFF PASS fsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed as in the record run, with the same items and figures, and the record check
passed its 19 items: each of the 17 recorded figures equal to runs/signoff.csv (within 2%, or 2%
of the period for a slack), none missing and none unrecorded. signoff/pending is empty, so nothing
was open under the release bars. The faults check had no [[fault]] to plant, as the project lists
none that only a release runs.

Own checks
----------

Our own checks and the netlist simulations ran on the release database from the checkout of commit
190e03b (``make -k own-checks``, 61 minutes beside the record run). Their scripts are the same at
0fce8b8. The port slack ran from commit 32fee2a on the record run's extraction.

========================== =============================================================== ======
Script                     Result                                                          Verdict
========================== =============================================================== ======
model tests                91 passed                                                       pass
tests/check_floorplan.py   19 items on the global-placement database                       pass
flow/power_sources.py      the bump points of signoff/fsp.power.toml are current for the   pass
                           power grid
check-slvt                 25.4% of standard cells (at most 35%)                           pass
check-utilization          53.00% at the start, 54.77% at the end, aspect 1.197            pass
check-clocks               core skew 39.7 ps at SS, 34.3 ps at FF; mask-port flops -13.1   pass
                           and -3.5 ps from the mean; SRAM hooks 20.0 to 44.1 ps ahead at
                           SS; all four modes
check-chains               16 chains of 1,260 or 1,261 flops, four lockups, as defined     pass
check-scan-wiring          3.58% of routed wirelength (under 8%)                           pass
check-macro-hold           696 SRAM inputs at FF in four modes, worst +7.7 ps, no hold     pass
                           buffer on them
netlist-shift              1,390 cycles, all 16 chains shift their 20,174 flops as defined pass
netlist-bist               IDCODE 0x1F5A0001, done on the 24th poll (26.9 us), clean and   pass
                           with a forced fault in lane 2's chain-end table (bit 9 alone)
netlist-reset              control outputs known for 2,000 core_clk cycles after reset     pass
tests/port_slack.py        every interface timed and met in four modes at SS and FF,       pass
                           within 0.004 ps of sign-off's sessions
make handoff-check         fifteen views, no miss                                          pass
========================== =============================================================== ======

The port slack session ran the eight corner and mode sessions three at a time in 21 minutes, on
the release database with the record run's extraction, and held its worst slacks and output-port
slacks to the record run's timing reports within 0.004 ps. In func mode, the worst pin of each
interface:

============== ============ ============ ============ ============
Interface      Setup SS     Setup FF     Hold SS      Hold FF
============== ============ ============ ============ ============
mask inputs    +161.1       +290.8       +55.1        +8.4
mask_ready     +239.9       +317.8       +139.8       +69.8
poly outputs   +395.5       +528.6       +106.3       +45.3
poly_tready    +398.3       +530.2       +76.0        +28.0
APB inputs     +2,581.3     +2,759.3     +43.5        +17.5
APB outputs    +2,750.0     +2,865.5     +93.5        +43.0
scan_in        +426.9       +537.2       +14.7        +8.4
scan_out       +389.2       +518.4       +99.1        +39.6
tms, tdi       +11,753.7    +11,849.6    +31.4        +8.2
tdo            +1,737.7     +1,860.8     +10,175.1    +10,084.4
============== ============ ============ ============ ============

Capture and bist give the same figures, and shift only larger ones but at core_rst_n, whose setup
under its one-period bound (+95.4 ps at SS) is the design's worst setup slack. scan_en and
test_mode are constants in every mode, and five APB inputs (apb_paddr[1:0], apb_pprot) reach no
timed path.

Hand-off views
--------------

``make handoff HANDOFF_ODB=... HANDOFF_CHAINS=... HANDOFF_DIR=build/handoff-rel`` at commit c605a52
wrote the views from the release database in 9 minutes 57 seconds, four sessions at a time, and
``make handoff-check`` read them back in 4 minutes 22 seconds. The hand-off scripts are the same
at 0fce8b8.

=============================== ============= ===================================================
File                            Bytes         Content
=============================== ============= ===================================================
fsp.gds                         313,536,806   the gds stage's GDS
fsp.v                           45,410,360    final netlist without taps and fill
fsp.lef                         56,570        abstract
fsp_ss.lib, fsp_ff.lib          253,546       late models (252,842 at FF)
fsp_ss_min.lib, fsp_ff_min.lib  253,549       early models (252,845 at FF)
fsp_ss.spef, fsp_ff.spef        299,894,026   the flow's extraction (the same rules at both)
constraints/fsp_func.sdc        165,640
constraints/fsp_shift.sdc       1,860,138
constraints/fsp_capture.sdc     165,585
constraints/fsp_bist.sdc        153,290
scan_chains.json                3,506,588     16 chains, 20,178 cells with the lockups
scan_chains.def                 1,770,284
=============================== ============= ===================================================

The read-back compared:

=============================== ==================================================================
Comparison                      Largest difference
=============================== ==================================================================
Liberty setup and hold against  0.05 ps at every input, SS and FF
flat timing
late clock to output            +2.2 ps at SS, +2.1 ps at FF (poly_tdata[32], optimistic)
early clock to output           -1.7 ps at SS, -1.9 ps at FF (pessimistic)
LEF against GDS                 outline 270.540 x 225.990 um in both, 0.0 nm; 336 pins, 0.0 nm;
                                no GDS metal outside the obstructions on M1 to M9
SPEF against the netlist        123 drivers unannotated, none with a load
constraints on the netlist      0 warnings and 0 unconstrained endpoints in each of the four modes
chain files against the netlist 20,178 of 20,178 cells found
=============================== ==================================================================

The limit is 5 ps for the Liberty comparisons. The asynchronous resets are listed and not judged
(runs/handoff-readback.rst gives why).

CI
--

Two clean clones ran ``.ci/run`` (the README's test command, ``make ci``) with CI=true and an
empty HOME, and both passed: one of the release commit 0fce8b8 beside the release run's first
hour (twelve jobs busy, and the port-slack sessions), and one of commit 1a96b22, which adds only
records, while the release run was in its timing sessions, one at a time (load about 1).

===================================== ========== ========== =========================================
Step                                  0fce8b8    1a96b22    Note
===================================== ========== ========== =========================================
function track (lock, design, bench,  9.4        7.2        beside the flow track, mostly mutants
mutants, coverage)
synth                                 11.9       8.5        ABC on one thread
floorplan, scan                       0.8        0.6
pdn                                   3.5        3.0
global_place                          4.3        2.0
stitch                                2.3        2.0
bump-source, floorplan, chain checks  0.2        0.2
early sign-off                        3.7        3.1        twelve timing sessions at once
total                                 26.7       19.6       the flow track and the early run
===================================== ========== ========== =========================================

Figures are minutes. The clean clone of commit d6acfd5 took 41.1 minutes beside the clean
rebuild's placement, with synthesis at 18.1 minutes and the early run at 6.3, so the machine's
load moves the figure by up to a factor of two. On a quiet machine CI meets its aim of 20 minutes,
and beside a busy sign-off or flow run it does not. The flow track is the release flow's own
stages, whose outputs the release database rests on, so none was changed: a faster synthesis
(another ABC script, or synthesis by unit) would change the netlist and so the release.

Open
----

============================= ======================= ==============================================
Item                          Figure                  Cause
============================= ======================= ==============================================
router memory                 45.4 GB (target 40)     the router builds each checkerboard batch of
                                                      workers over the whole die; memory climbs
                                                      within a batch, 4 to 44 GB an iteration
turnaround                    6 h 27 min to the GDS,  routing twice (the ECO routes everything
                              about 12.5 h with two   again) and two sign-off runs, since sign-off
                              sign-off runs (target   takes no --record with --release
                              6 h)
one session                   rebuild and sign-off in the same 12.5 hours against a session of 8
                              two sessions
ECO routing                   1 h 59 min, all 159,824 three attempts to route only the touched nets
                              nets                    failed (runs/route-memory.rst)
CI time                       19.6 min quiet, 26.7    the release flow's synthesis (ABC on one
                              beside sign-off (aim    thread) and stages through stitching, slower
                              20)                     on a loaded machine
mutant 95                     19 of 20 in control     the join register's reset, unobservable at
                                                      any port or macro pin
merged rings                  (no figure)             a merged ring can cross itself where a region
                                                      is narrower than a pixel
test                          no ATPG, no capture     not written
                              simulation
IDCODE                        manufacturer field 0    the chip team's choice
SRAM figures                  estimates               typical-only views with a 10% derate, power
                                                      from the specification's estimates
============================= ======================= ==============================================
