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
| Core skew | 80 ps | 55.9 ps at SS, 42.5 ps at FF, final database with extracted parasitics (own check); sixth run (clean rebuild of 91d2a80): 39.7 ps at SS, 34.3 ps at FF | runs/route-fifth.rst, runs/route-sixth.rst |
| Port flops | within 30 ps of the mean | +13.8 ps at SS, +6.8 ps at FF, extracted (own check); sixth run: -13.1 ps at SS, -3.5 ps at FF | runs/route-fifth.rst, runs/route-sixth.rst |
| SRAM clock hooks | 40 ps ahead of their pin flops, +-20 ps, at SS | 22.7 to 42.0 ps ahead, all twelve pins, on the routed and extracted database of this commit's clock tree (the fifth run's own tree missed on four pins, up to 8.3 ps late); sixth run: 20.0 to 44.1 ps ahead at SS | runs/route-fifth.rst, runs/route-sixth.rst |
| SLVT share | at most 35% of cells | 23.1% of standard cells (final database); sixth run: 25.4% | runs/route-fifth.rst, runs/route-sixth.rst |
| Outline | rectangle, aspect within 1.4, 53% starting utilization | 259.6 x 216.8 um (aspect 1.198) for the fifth run's netlist; 270.5 x 226.0 um (61,139 um2, aspect 1.197, 53.00%) for the netlist of commit c94b3b4, from the floorplan of the clean rebuild of commit 91d2a80 | runs/route-fifth.rst, runs/route-sixth.rst |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | worst 6.23 mV on VDD (0.89% of the 0.70 V in sign-off's analysis) and 6.36 mV on VSS (0.91%), from the bump points, at 48.87 mW | runs/route-fifth.rst |
| Scan chains | sixteen, within two flops, lockups | 1,167 to 1,168, five DLLx1; sixth run: 1,260 to 1,261, four lockup latches | runs/route-fifth.rst, runs/route-sixth.rst |
| Scan wiring | under 8% of routed wirelength | 3.90%; sixth run: 3.58% | runs/route-fifth.rst, runs/route-sixth.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% on the RTL of this commit | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros (requirement's estimate); about 150,000 with taps (plan after the first full pass), about 170,000 with the slope window (plan, section Size) | 148,289 instances with taps, 119,460 cells in sign-off's count (buffers and ties aside), 9 macros (three lanes); the RTL of commit c94b3b4, with the slope window, synthesizes to 153,666 cells against 133,086; the sixth run, with the slope window, has 169,304 instances with taps | runs/route-fifth.rst, runs/runs.rst (n), runs/route-sixth.rst |
| Point store on straight edges | a 1024-line road bounded by straight edges within one eighth of the store from a tolerance of one pixel | at most 142 words in the model at every slope up to 4 pixels a line; the RTL's output matches the model's on every road case | model tests, bench |
| BIST | March C- on every macro, through the TAP | passes on the stitched netlist, a forced fault sets its macro's bit alone | runs/netlist-sims.rst |
| Coverage | 90% of lines and branches | 100% and 100% on the RTL of this commit, with nine exclusions | sign-off's coverage check |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 on the RTL of this commit | runs/mutants.rst |

## Status

The fifth routed run's final database is **signed off**: a full run of `signoff run signoff/fsp.toml` (signoff 1.6d) at commit 04dcc0b ended SIGNOFF PASS with 29 checks passed (runs/route-fifth.rst, section Sign-off verdict). **This commit is not signed off**, and no release has been made.

The sixth routed run is the first clean rebuild of one commit: commit 91d2a80, cloned afresh with an empty build folder, under `make signoff` (runs/route-sixth.rst). It is the slope-window RTL's first run past placement. It wrote the rehearsal's netlist byte for byte and its figures at every stage, and met setup and hold after the clock tree (+10.7 ps, +3.8 ps at FF) and at global route (+10.2 ps, +5.0 ps) with no overflow. The router ended with no marker after 1 hour 54 minutes, at a peak of 45.4 GB. On extraction setup had 95.3 ps to spare and hold missed by 20.5 ps at SS and 12.7 ps at FF, so the ECO put in 772 hold buffers and routed the whole design again, in 1 hour 59 minutes, to +95.1 ps of setup at SS and +5.5 ps of hold at FF, with no marker and no pin over its slew limit. The final database (169,304 instances with taps, 9 macros) and its GDS were ready 6 hours 27 minutes after the clone.

Its own checks pass on SLVT (25.4%), utilization (53.00% to 54.77%), chains (16 of 1,260 or 1,261, four lockups), scan wiring (3.58%) and the BIST through the TAP. The shift and reset netlist simulations of commit 91d2a80 stop at compile, a fault mended at commit 01a5e2e, with whose scripts both pass on that netlist. Sign-off refused `--record` together with `--release` (SIGNOFF ERROR: the release run compares figures with the committed record), so a release needs a recording run and a release run of about three hours each, which did not fit; the checks that a run of the remaining time could cover passed on the same databases (`--only`, which is no sign-off; runs/route-sixth.rst). No full sign-off has been run on this rebuild.

signoff/pending is empty.

**RTL freeze.** The RTL is frozen at commit c94b3b4. It was frozen at 4fe5f7e before and changed at 3bead14 for the slope window, whose reason is the second review round's case 4 and the plan's revision (doc/design_review.rst), and at c94b3b4 for the window test's timing miss at placement (runs/runs.rst). Later RTL changes need a reason from a report, a review finding or a failing test.

| Exit criterion | Where it is shown | State |
|---|---|---|
| Every mode closes at both corners against the targets | `make signoff`: sign-off's slack, electrical and clock checks, and tests/port_slack.py | met on the fifth run's database; on the clean rebuild of 91d2a80 the flow's own extraction meets setup and hold at both corners, and sign-off's slack check has not been run |
| Netlist simulations shift every chain and show BIST passing on every macro through the TAP | `make netlist-sims` (runs/netlist-sims.rst) | met on the fifth run's netlist; on the clean rebuild's final netlist the BIST run passes, and the shift and reset runs pass with the scripts of 01a5e2e (those of 91d2a80 stop at compile) |
| Chain balance, lockup latches and scan wiring measured on the routed database | `make layout-checks` (check-chains, check-scan-wiring) | met on the clean rebuild's final database: 16 chains of 1,260 or 1,261, four lockups, scan wiring 3.58% |
| GDS, final netlist, abstract, constraints per mode, scan-chain definition and a one-page test note handed over | `make handoff`, `make handoff-check` (runs/handoff-readback.rst), doc/test.rst | views built and read back from the fifth run's database; the read-back fails on 11 clock-to-output arcs of the Liberty models; not yet built from a clean rebuild |

Closed:
- The specification (doc/plan.rst) with the slope window that replaces the equal-step overwrite, the interface (doc/interface.rst), the review table with the revision's review and the window's review (doc/design_review.rst), the integration notes (doc/integration.rst) and the one-page test note (doc/test.rst).
- The planned size, derived by unit from the synthesis counts (doc/plan.rst, section Size): the fifth run's 148,289 instances meet the plan after the first pass, so the size row left the pending list.
- Straight edges at any slope: the reference model (91 tests) and the RTL keep a slope window in the chain-end word. A 1024-line road bounded by two half-pixel edges takes 142 point-store words from a tolerance of one pixel, and roads at 1/3, 2/5, 3/2 and 4 pixels a line, a curved edge, slope turns and a tolerance of 0 are bench cases. All twelve bench runs pass in 23.8 s.
- Mutants: 30 of 30 over all modules and 19 of 20 in control logic on the RTL of c94b3b4 with the bench of commit 4388774. The bench counts every macro's writes and reads during a BIST run against March C-'s 5n and 5n, which catches the chain-end table's write during BIST reads; the lane clock gate's test enable stuck high and the reset synchronizer's test-mode select stuck low were caught before (runs/mutants.rst).
- SRAM clock hooks: the clock tree hangs each SRAM on a line of buffers from a BUFx8 beside its lane's clock gate, and the own clock check measures each hook against its own pin flops: all twelve clock pins land within the target on the routed and extracted database of that tree (runs/route-fifth.rst).
- Floorplan against the data flow: global placement holds each lane to its column and the egress to its strip at the poly_* pins; at global route the slack is unchanged, with 316 fewer hold buffers and 1.7% more wire (runs/floorplan-regions.rst).
- Port slack by interface at SS and FF in every mode, matching sign-off's sessions within 0.003 ps (runs/port-slack.rst).
- Shift mode: tck shifts with the tester clock, since the TAP's two synchronizers are scan flops, and the hops between core_clk and tck now have hold checks (+125 ps at FF on the fifth run's database). Shift mode's worst setup (+134.8 ps) is named: a reset input under its one-period bound, which means nothing in shift (runs/route-fifth.rst).
- Hand-off views: `make handoff` builds all thirteen views and `make handoff-check` reads them back; abstract, constraints and chains agree with the layout and netlist. The Liberty models' setup and hold arcs now carry the common constraints' derates, through an SDF of the session's derated delays, since write_timing_model sets every derate aside: at every port they agree with flat timing within 0.05 ps, against up to 29.4 ps before (runs/handoff-readback.rst).
- Router memory: the router runs with jemalloc, which returns each batch's memory (4 to 9 GB between batches instead of 42 GB) and lowered the route stage's peak on the fifth run's netlist from 47.1 to 42.8 GB (runs/route-memory.rst).
- Netlist simulations: since the memory models' clock watch went in, Icarus stopped at compile on them in netlist-shift and netlist-reset, since it cannot call a package's void function as a statement. Those runs now leave the bench's watches out (commit 01a5e2e), and both pass again on the fifth run's netlist. The clean rebuild's commit 91d2a80 still has the fault.
- Everything closed for the fifth run stays as runs/route-fifth.rst gives it: SIGNOFF PASS, all own checks and the netlist simulations on its database.

Open:
- The clean rebuild of commit 91d2a80 has its final database and GDS, but no full sign-off run: a release takes a run with --record, its commit, and a run with --release (Status).
- The router peaks at 45.4 GB on the slope-window netlist (42.8 GB on the fifth run's), over the 40 GB target. The threads do little to it (eight threads: 40.9 GB in the first iteration against 42.4 GB, 36% slower), since the router builds each checkerboard batch of workers over the whole die; the guides and layers are untried (runs/route-memory.rst, runs/route-sixth.rst).
- The ECO still routes the whole design again, which doubles the routing time. Two attempts to route only its touched nets failed, in a new session with the other nets' guides cleared and in the router's own session. The third holds every other net as special wiring: on the sixth run's routed database the router then kept to the 1,550 touched nets at a sixth of the processor time, but still walked the whole die in each iteration at up to 30.2 GB, and the trial was stopped with 245 markers left when the machine ran out of swap beside the rebuild's own ECO routing (runs/route-memory.rst). Routed hold misses cannot be headed off by a margin at global route: all of them are scan inputs, and covering them would buffer 18,618 scan hops (runs/hold-tails.rst).
- Turnaround: the clean rebuild took 6 hours 27 minutes to its GDS (synthesis 18 minutes, clock tree 25, repair 20, global route 18, routing 2 hours 3 minutes, the ECO 20 minutes and its routing 1 hour 59 minutes). With sign-off's two runs of about three hours each, a release from a clean rebuild takes about 12 hours, over the 6-hour target and the 8 hours of one session.
- The hand-off read-back still fails on 11 clock-to-output arcs: the model has one table per output, built from its latest path, so the early clock to output is up to 29 ps optimistic, and one output (poly_tdata[43] at FF) is 6.0 ps late (runs/handoff-readback.rst).
- One mutant survives in control logic: the reset of the linker's join register, which differs only for one edge after a one-edge reset and which no port or macro pin can see; sign-off's own proof of it ended with no verdict (runs/mutants.rst).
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
