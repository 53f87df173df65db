Runs
====

One line a run of the flow. Slack is at SS with the specification's derates and uncertainty. Up to detailed placement it uses placement parasitics and ideal clocks.

========================= ======== ==================== ========== ========== ========= ========= ========= ==================================
Run                       Commit   Stage reached        WNS (ps)   TNS (ps)   Hold (ps) Overflow  DRC       Area
========================= ======== ==================== ========== ========== ========= ========= ========= ==================================
synthesis, four lanes     (a)      synthesis                                                                170,506 cells, 35,919 um2
synthesis, three lanes    d26ca0f  synthesis                                                                130,456 cells, 27,250 um2
place-first               37a90eb  detailed placement   -68.6      -1,348     +17.7                         130,956 cells
place-second              4fe5f7e  detailed placement   +2.7       0          +17.7                         132,408 cells
route-first, repair       e1f2e75  clock tree, repair   -9.4       -20.9      +14.0                         (b)
route-first, global       e1f2e75  global route         -79.6      -79.6      +5.3      0                   (b)
route-first, detailed     e1f2e75  detailed route (c)                                             70,927    145,457 cells
route-second, repair      9ab9768  clock tree, repair   +9.3       0          +3.1                          3,241 hold buffers
route-second, global      9ab9768  global route         +5.0       0          -17.7     0
route-second, detailed    9ab9768  detailed route (d)                                             15,485    146,799 instances
route-third, repair       27b0029  clock tree, repair   +10.1      0          +2.6                          3,518 hold buffers
route-third, global       27b0029  global route         +5.5       0          +5.0      0
route-third, detailed     27b0029  detailed route                                                 0         146,744 instances
route-third, extracted    27b0029  detailed route (e)   +33.9      0          -10.1
route-fourth, repair      ff95b0c  clock tree, repair   +11.8      0          +4.8                          2,429 hold buffers
route-fourth, global      ff95b0c  global route         +6.1       0          +5.0      0
route-fourth, detailed    ff95b0c  detailed route                                                 0         (f)
route-fourth, extracted   ff95b0c  detailed route (e)   -5.7       -5.7       -11.8
route-fifth, detailed     637e073  detailed route                                                 0         (g)
route-fifth, ECO          fe2a8b5  ECO, rerouted (h)    +24.8      0          +4.6      0         0         148,289 instances
route-fifth, sign-off     dccd5df  full sign-off (i)    +24.8      0          +4.6                0         119,460 cells (j)
route-fifth, verdict      04dcc0b  full sign-off (k)    +24.8      0          +4.6                0         119,460 cells (j)
regions, global (l)       6c4e973  global route         +5.1       0          +5.0      0                   2,047 hold buffers
router memory (m)         6c4e973  detailed route                                                 0         peak 42.8 GB
rehearsal, synthesis (n)  3bead14  synthesis                                                                151,437 cells, 29,725 um2
rehearsal, placement (n)  3bead14  detailed placement   -161.0     -2,366     +13.0
rehearsal, synthesis (n)  c94b3b4  synthesis                                                                153,666 cells, 29,968 um2
rehearsal, placement (n)  c94b3b4  detailed placement   +46.7      0          +13.0
sixth, synthesis (o)      91d2a80  synthesis                                                                153,666 cells, 29,968 um2
sixth, repair (o)         91d2a80  clock tree, repair   +10.7      0          +3.8                          2,109 hold buffers
sixth, global (o)         91d2a80  global route         +10.2      0          +5.0      0                   113 hold buffers
sixth, detailed (o)       91d2a80  detailed route                                                 0         peak 45.4 GB
eighth, synthesis (u)     f3dae10  synthesis                                                                153,509 cells, 30,060 um2
eighth, repair (u)        2764cb6  clock tree, repair   +20.3      0          +5.0                          1,988 hold buffers
eighth, global (u)        2764cb6  global route         +13.3      0          +8.0      0                   735 hold buffers
eighth, detailed (u)      2764cb6  detailed route                                                 0         peak 46.2 GB
eighth, ECO (v)           2764cb6  ECO, in place        +11.0      0          +1.0      0         0         167,892 instances
ninth, repair (w)         236a448  clock tree, repair   +10.6      0          +5.0                          1,988 hold buffers
ninth, global (w)         236a448  global route         +5.1       0          +8.0      0                   735 hold buffers
ninth, detailed (w)       236a448  detailed route                                                 0         peak 45.5 GB
ninth, ECO (x)            236a448  ECO, in place        +12.1      0          +1.4      0         0         167,904 instances
ninth, sign-off (y)       41627c9  full sign-off (y)    +12.1      0          +1.4                0         159,472 cells
ninth, ECO again (z)      39844cd  ECO, rerouted        +8.0       0          +4.7      0         0         168,346 instances
ninth, sign-off (y2)      39844cd  full sign-off        +8.0       0          +4.7                0         159,914 cells
sixth, extracted (o)      91d2a80  detailed route (e)   +95.3      0          -12.7
sixth, ECO (o)            91d2a80  ECO, rerouted (h)    +95.1      0          +5.5      0         0         169,304 instances
sixth, sign-off (p)       190e03b  full sign-off        +95.4      0          +5.5                0         160,888 cells (j)
sixth, release (q)        0fce8b8  full sign-off (q)    +95.4      0          +5.5                0         160,888 cells (j)
seventh, global (r)       f60877e  global route         +10.2      0          +8.0      0                   720 hold buffers
seventh, detailed (r)     f60877e  detailed route                                                 0         peak 45.0 GB
seventh, extracted (r)    f60877e  detailed route (e)   +103.1     0          -1.1
seventh, ECO (r)          f60877e  ECO, in place (s)    +103.1     0          +1.0      0         0         169,131 instances
seventh, sign-off (t)     f60877e  full sign-off        +103.0     0          +1.0                0         21,376 um2 of cells
========================= ======== ==================== ========== ========== ========= ========= ========= ==================================

(b) From the clock tree on, slack is the flow's own at both corners (setup at SS, hold at FF) on its own SDC, with the tree propagated. At global route it uses the routed estimate.

(c) Stopped by the machine's memory in the router's second iteration. The DRC count is the first iteration's.

(d) Stopped in the fifth iteration, since the markers fell by only 9% an iteration; the DRC count is the fourth iteration's.

(e) The ECO stage's extraction of the routed database, before its repair. In the third run the repair changed almost nothing; in the fourth its detailed route was stopped, with millions of markers (route-third.rst, route-fourth.rst). Hold is at FF, as in (b); the fourth run's routed hold at SS was -17.8 ps.

(f) Given in route-fourth.rst with sign-off's size figure.

(g) The route stage again on the fourth run's databases, without saving the router's guide updates: the same markers in every iteration, and the same routed slack (runs/route-fifth.rst).

(h) The ECO stages eco and eco_route: repair on the extraction of the routed database, then the whole design routed again from the kept guides and extracted. Slack is the flow's own at both corners, as in (b), on extracted parasitics; hold at SS was +14.1 ps. The instances include taps.

(i) Sign-off's own figures in every mode at SS, TT and FF (hold worst at FF), on the final database of the ECO. Every check passed but record, which failed only on its stale pending row (runs/route-fifth.rst).

(j) Sign-off's size figure, buffers and ties aside.

(k) The same databases and configuration, without --record, so that the record check compares the figures with runs/signoff.csv: SIGNOFF PASS, 29 checks passed (runs/route-fifth.rst).

(l) The lane columns and the egress strip at global placement, taken through global route on the fifth run's netlist with the current clock tree (floorplan-regions.rst). Slack as in (b).

(m) The route stage on the same global-route database with jemalloc, twelve threads: the same markers and extracted slack as the run without it, at a lower peak (route-memory.rst).

(n) The RTL with the slope window, synthesized and placed in a folder of its own before the clean rebuild. The placement misses setup in the window test of each lane's linker (bound register to the pair register, about 25 cells deep). Commit c94b3b4 forms the test's terms that do not depend on the new vertex a stage earlier (812 ps for the test at synthesis-only timing, against 1,022), and its placement, with the lane and egress regions, meets setup with +46.7 ps in func and capture.

(a) The working tree just before 79ba45a, which already held most of the linker's cuts. Four lanes were not synthesized again after that commit.

(o) The clean rebuild of commit 91d2a80 from an empty build folder, the slope-window RTL's first run past placement (runs/route-sixth.rst). Slack as in (b); the routed hold at SS was -20.5 ps.

(p) Sign-off's figures with --record on the sixth run's final database, from a checkout whose stage keys equal those of 91d2a80: SIGNOFF PASS, 28 checks passed, the figures of runs/signoff.csv (release-1.0.rst).

(q) The release run (--release) on the same databases at commit 0fce8b8: SIGNOFF PASS, 29 checks passed, every recorded figure equal to the record (release-1.0.rst).

(r) The sixth run's netlist, placement and clock tree taken from global route on with the changed global route, ECO and final stages of commit f60877e, whose stage keys up to repair equal the sixth run's (runs/route-seventh.rst). Slack as in (b).

(s) The eco stage repaired the routed database in place, with 21 changes of cell flavour and no new cell, and eco_route kept its wires and only extracted it.

(t) Sign-off's figures with --record on the seventh run's final database, read back from its DEF: SIGNOFF PASS, 28 checks passed, in 1 hour 47 minutes, the figures of runs/signoff.csv since this run. Our own clock check fails on one SRAM hook, 0.8 ps short (route-seventh.rst).

(u) The mended RTL, rebuilt from an empty build folder on a new machine, with scan_en timed and its tree built at placement (route-eighth.rst). Slack as in (b). The flow inputs up to the ECO are those of commit 2764cb6, whose ECO stage reads the routed SPEF again after its flavour changes.

(v) 16 flavour changes in place, every wire kept. Sign-off's full run on the final database failed setup in shift and capture at SS (-235.6 ps, core_rst_n through the test-mode reset path), hold in shift at FF (-0.7 ps) and the buffer check on test_mode, all from the flow SDC's case analysis on test_mode (route-eighth.rst).

(w) The eighth run's databases up to scan stitching, whose inputs did not change, laid out again from placement with commit 236a448's flow SDC, which leaves test_mode free, and its place stage, which gives test_mode an input buffer (route-ninth.rst). Slack as in (b).

(x) 18 flavour changes in place in one round, every wire kept.

(y) Sign-off's full runs with --record on the final database of (x), at commits 236a448 and 41627c9, failed the clock-pin slew at the typical corner: 65.2 ps against 60 ps at 37 pins of two lane leaf nets (route-ninth.rst). Nothing of (x) is signed off.

(z) The ECO of commit 39844cd reads the typical corner, moved the two leaf buffers to their flops and routed the design again from the kept guides, as in (h); hold at SS +18.7 ps, typical clock-pin slew at most 56.0 ps in an own session (route-ninth.rst).

(y2) Sign-off's full run with --record on the final database of (z): SIGNOFF PASS, 28 checks passed, in 2 hours 23 minutes (route-ninth.rst). Its figures are signoff.csv.

Records: route-ninth.rst, route-eighth.rst, route-seventh.rst, release-1.0.rst, route-sixth.rst, hold-tails.rst, route-fifth.rst, route-memory.rst, floorplan-regions.rst, port-slack.rst, handoff-readback.rst, area-cuts.rst (lane area before the first synthesis), bist-fault.rst, mutants.rst, place-first.rst, place-second.rst, clock-tree.rst, route-first.rst, route-second.rst, route-third.rst, route-fourth.rst, signoff-first.rst, own-checks.rst, netlist-sims.rst, coverage.rst.
