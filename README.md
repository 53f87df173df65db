# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final database of the fifth routed run, after the ECO, with every net routed and no router marker, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red (its mask-port flops in the column at the west edge), egress orange, control cyan, macros dark grey](runs/place.png)

## Targets and measured results

Figures are from the fifth routed run, whose final database was signed off at commit 04dcc0b, unless the row says otherwise. The current commit's RTL and flow differ from that run's (Status, below), so they have not made these figures yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off's slack check passes in every mode and corner after the ECO: setup +24.8 ps at SS, hold +4.6 ps at FF | runs/route-fifth.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | setup +173.4 ps at SS, hold +11.4 ps at FF (worst pins, func, capture and bist) | runs/port-slack.rst |
| mask_ready | 815 ps output delay, from a flop | setup +235.5 ps at SS, hold +64.8 ps at FF | runs/port-slack.rst |
| Polygon outputs | 560 ps output delay | setup +312.8 ps at SS, hold +94.6 ps at FF | runs/port-slack.rst |
| poly_tready | 500 ps input delay | setup +363.1 ps at SS, hold +45.3 ps at FF | runs/port-slack.rst |
| APB | 40% of apb_clk | inputs +2,578.6 ps setup, +12.1 ps hold; outputs +2,739.5 ps setup, +42.1 ps hold | runs/port-slack.rst |
| Scan and JTAG pins | 40% of their clock | scan_in +444.0 / +11.6 ps, scan_out +405.1 / +62.1 ps, tms and tdi +11,721.0 / +14.7 ps, tdo +1,710.2 / +10,096.6 ps (setup at SS / hold at FF, func) | runs/port-slack.rst |
| Core skew | 80 ps | 55.9 ps at SS, 42.5 ps at FF, final database with extracted parasitics (own check) | runs/route-fifth.rst |
| Port flops | within 30 ps of the mean | +13.8 ps at SS, +6.8 ps at FF, extracted (own check) | runs/route-fifth.rst |
| SRAM clock hooks | 40 ps ahead of their pin flops, +-20 ps, at SS | 22.7 to 42.0 ps ahead, all twelve pins, on the routed and extracted database of this commit's clock tree (the fifth run's own tree missed on four pins, up to 8.3 ps late) | runs/route-fifth.rst |
| SLVT share | at most 35% of cells | 23.1% of standard cells (final database) | runs/route-fifth.rst |
| Outline | rectangle, aspect within 1.4, 53% starting utilization | 259.6 x 216.8 um (aspect 1.198) for the fifth run's netlist; 270.5 x 226.0 um (61,139 um2, aspect 1.197, 53.00%) for the netlist of commit c94b3b4, from the rehearsal's floorplan | runs/route-fifth.rst, runs/runs.rst (n) |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | worst 6.23 mV on VDD (0.89% of the 0.70 V in sign-off's analysis) and 6.36 mV on VSS (0.91%), from the bump points, at 48.87 mW | runs/route-fifth.rst |
| Scan chains | sixteen, within two flops, lockups | 1,167 to 1,168, five DLLx1 | runs/route-fifth.rst |
| Scan wiring | under 8% of routed wirelength | 3.90% | runs/route-fifth.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% on the RTL of this commit | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros (requirement's estimate); about 150,000 with taps (plan after the first full pass), about 170,000 with the slope window (plan, section Size) | 148,289 instances with taps, 119,460 cells in sign-off's count (buffers and ties aside), 9 macros (three lanes); the RTL of commit c94b3b4, with the slope window, synthesizes to 153,666 cells against 133,086 | runs/route-fifth.rst, runs/runs.rst (n) |
| Point store on straight edges | a 1024-line road bounded by straight edges within one eighth of the store from a tolerance of one pixel | at most 142 words in the model at every slope up to 4 pixels a line; the RTL's output matches the model's on every road case | model tests, bench |
| BIST | March C- on every macro, through the TAP | passes on the stitched netlist, a forced fault sets its macro's bit alone | runs/netlist-sims.rst |
| Coverage | 90% of lines and branches | 100% and 100% on the RTL of this commit, with nine exclusions | sign-off's coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on the RTL of this commit | runs/mutants.rst |

## Status

The fifth routed run's final database is **signed off**: a full run of `signoff run signoff/fsp.toml` (signoff 1.6d) at commit 04dcc0b ended SIGNOFF PASS with 29 checks passed (runs/route-fifth.rst, section Sign-off verdict). **This commit is not signed off.** Since that run the RTL, the clock tree, global placement, the shift constraints and the router's set-up have changed, and no database has been built from this commit to the end. A rehearsal of the slope window's first RTL through placement missed setup by 161 ps in the window's test (runs/runs.rst, rows rehearsal). Commit c94b3b4 forms the test's terms that do not depend on the new vertex a stage earlier and carries them with the end, which brings the test from 1,022 to 812 ps at synthesis-only timing at SS with the same output cycle for cycle. The rehearsal's placement of that commit, with the lane and egress regions, meets setup in every mode (worst +46.7 ps in func and capture, placement parasitics and ideal clocks, against +3.2 ps for the fifth run's placement) and hold (+13.0 ps); it went no further than placement. No clean rebuild of one commit and no run with --release has been made. signoff/pending is empty: the three rows it held (size, half-pixel slopes, SRAM clock hooks) are closed below.

**RTL freeze.** The RTL is frozen at commit c94b3b4. It was frozen at 4fe5f7e before and changed at 3bead14 for the slope window, whose reason is the second review round's case 4 and the plan's revision (doc/design_review.rst), and at c94b3b4 for the window test's timing miss at placement (runs/runs.rst). Later RTL changes need a reason from a report, a review finding or a failing test.

| Exit criterion | Where it is shown | State |
|---|---|---|
| Every mode closes at both corners against the targets | `make signoff`: sign-off's slack, electrical and clock checks, and tests/port_slack.py | met on the fifth run's database; not yet run on a clean rebuild of this commit |
| Netlist simulations shift every chain and show BIST passing on every macro through the TAP | `make netlist-sims` (runs/netlist-sims.rst) | met on the fifth run's netlist; not yet run on a clean rebuild |
| Chain balance, lockup latches and scan wiring measured on the routed database | `make layout-checks` (check-chains, check-scan-wiring) | met on the fifth run's database; not yet run on a clean rebuild |
| GDS, final netlist, abstract, constraints per mode, scan-chain definition and a one-page test note handed over | `make handoff`, `make handoff-check` (runs/handoff-readback.rst), doc/test.rst | views built and read back from the fifth run's database; the Liberty models are up to 29 ps optimistic against flat timing, so the read-back fails on them; not yet built from a clean rebuild |

Closed:
- The specification (doc/plan.rst) with the slope window that replaces the equal-step overwrite, the interface (doc/interface.rst), the review table with the revision's review and the window's review (doc/design_review.rst), the integration notes (doc/integration.rst) and the one-page test note (doc/test.rst).
- The planned size, derived by unit from the synthesis counts (doc/plan.rst, section Size): the fifth run's 148,289 instances meet the plan after the first pass, so the size row left the pending list.
- Straight edges at any slope: the reference model (91 tests) and the RTL keep a slope window in the chain-end word. A 1024-line road bounded by two half-pixel edges takes 142 point-store words from a tolerance of one pixel, and roads at 1/3, 2/5, 3/2 and 4 pixels a line, a curved edge, slope turns and a tolerance of 0 are bench cases. All twelve bench runs pass in 23.8 s.
- Mutants: 29 of 30 over all modules and 19 of 20 in control logic. The lane clock gate's test enable stuck high and the reset synchronizer's test-mode select stuck low are now caught (runs/mutants.rst).
- SRAM clock hooks: the clock tree hangs each SRAM on a line of buffers from a BUFx8 beside its lane's clock gate, and the own clock check measures each hook against its own pin flops: all twelve clock pins land within the target on the routed and extracted database of that tree (runs/route-fifth.rst).
- Floorplan against the data flow: global placement holds each lane to its column and the egress to its strip at the poly_* pins; at global route the slack is unchanged, with 316 fewer hold buffers and 1.7% more wire (runs/floorplan-regions.rst).
- Port slack by interface at SS and FF in every mode, matching sign-off's sessions within 0.003 ps (runs/port-slack.rst).
- Shift mode: tck shifts with the tester clock, since the TAP's two synchronizers are scan flops, and the hops between core_clk and tck now have hold checks (+125 ps at FF on the fifth run's database). Shift mode's worst setup (+134.8 ps) is named: a reset input under its one-period bound, which means nothing in shift (runs/route-fifth.rst).
- Hand-off views: `make handoff` builds all thirteen views and `make handoff-check` reads them back; abstract, constraints and chains agree with the layout and netlist (runs/handoff-readback.rst).
- Router memory: the router runs with jemalloc, which returns each batch's memory (4 to 9 GB between batches instead of 42 GB) and lowers the route stage's peak from 47.1 to 42.8 GB (runs/route-memory.rst).
- Everything closed for the fifth run stays as runs/route-fifth.rst gives it: SIGNOFF PASS, all own checks and the netlist simulations on its database.

Open:
- This commit's RTL has been placed (setup +46.7 ps) but not yet taken through the clock tree, routing and the ECO.
- The router still peaks at 42.8 GB, over the 40 GB that a machine without swap leaves. The threads do little to it (eight threads: 40.9 GB in the first iteration against 42.4 GB, 36% slower); the guides and layers are untried (runs/route-memory.rst).
- The ECO still routes the whole design again. Two attempts to route only its touched nets failed, in a new session with the other nets' guides cleared and in the router's own session; the third, holding the other nets as special wiring from DEF, is not started (runs/route-memory.rst).
- Turnaround: a clean rebuild and its sign-off took 8 to 9 hours; the ECO and router memory above decide whether they fit in 6.
- The Liberty models of the hand-off are 7 to 29 ps optimistic at the inputs against flat timing with on-chip variation, since OpenSTA writes them at nominal delay (runs/handoff-readback.rst).
- Mutant survivors on the RTL of c94b3b4: one in the chain-end table wrapper's write enable during BIST reads and one in a reset term of the point queue, which the bench does not see at the ports (runs/mutants.rst gives the survivors of the earlier RTL).
- A merged ring can cross itself where a region is narrower than a pixel, so the design review's claim that every contour is a simple ring holds for the traced boundary, not for the merged one.
- No ATPG patterns or fault coverage, and capture mode has not been simulated. The IDCODE's manufacturer field is 0.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, `LANES` in `fsp_pkg` |
| tb/ | the top-level testbench and the SRAM macro models |
| model/ | the reference model, its tests and the case generator |
| tests/cases/ | cases written by `model/gen_cases.py` |
| tests/ | our own checks of the placed and routed database (floorplan, SLVT, clocks, utilization, chains, scan wiring, macro hold) |
| tests/netlist/ | the netlist simulations: scan shift, BIST through the TAP, four-state reset |
| constraints/ | one SDC per mode, the part they share, and the flow's own SDC |
| flow/ | synthesis settings, the OpenROAD stages, bump sources, SRAM Liberty copies, hand-off views and pictures |
| signoff/ | sign-off configuration, locked limits, bump sources, coverage exclusions and the list of open items |
| doc/ | the plan (specification), interface, design review, integration notes and test note |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/fsp.toml` counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with pytest, and, for detailed routing, jemalloc (`libjemalloc.so.2`, Debian's libjemalloc2), without which the route stages stop.

## Commands

The test command is `make ci`. It runs the model's tests and sign-off's lock, design, bench, mutant and coverage checks beside the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the bump-source check, the floorplan and chain checks and the early sign-off run on the stitched database. A clean clone of commit d6acfd5 with CI=true and an empty HOME passed in 41.1 minutes on this machine (15 cores), beside the clean rebuild's placement and two other jobs. The flow track sets that time: synthesis took 18.1 minutes (ABC alone 10.3, on one thread), the power grid 5.9, global placement 4.5 and stitching 4.6, and the early sign-off 6.3, against 13 minutes before it ran twelve timing sessions at a time instead of four. The function track had ended after 11 minutes. The aim of 20 minutes is not met: the flow track's stages through stitching took 34 minutes here and 29 in the clean run of commit 5033605, before the early sign-off, and they are the release flow's own stages, which CI must run as they are.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | the flow to GDS, then sign-off in every mode and corner beside our own checks and netlist simulations; hours; detailed routing peaks at 42.8 GB (runs/route-memory.rst), so a 48 GB machine runs nothing beside it |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, eco_route, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff`, `make handoff-check` | GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff`, and their read-back against the final database |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
