# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final database of the fifth routed run, after the ECO, with every net routed and no router marker, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red (its mask-port flops in the column at the west edge), egress orange, control cyan, macros dark grey](runs/place.png)

## Status

The design is **signed off**: a full run of `signoff run signoff/fsp.toml` (signoff 1.6d) ended SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and faults not applicable (runs/route-fifth.rst, section Sign-off verdict). It ran at commit 04dcc0b on the fifth routed run's final database. That run (runs/route-fifth.rst) took the fourth run's databases (runs/route-fourth.rst, synthesis to global route at commit ff95b0c) through the route stage again and through the ECO, now two stages (commit fe2a8b5): eco repairs the routed database on extracted parasitics and removes its wires, keeping the guides, and eco_route routes the whole design again from them. Sign-off's slack passed in all twelve timing sessions (setup +24.8 ps at SS, hold +4.6 ps at FF), and record found the run's 17 figures as runs/signoff.csv holds them. Three of the project's own items stay open in signoff/pending (below); a run with --release, which allows nothing open, was not made. The RTL is that of commit 4fe5f7e.

**RTL freeze.** The RTL is frozen at commit 4fe5f7e. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:
- The specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and test note (doc/test.rst).
- The reference model (72 checks) and sixteen generated cases.
- The whole RTL with three lanes. All twelve bench runs pass on the RTL under sign-off's own build, including the sustained workload at 99.9% of a beat a cycle.
- Coverage, in CI: 100% of lines and branches with nine exclusions of unreachable branches, each with its reason (99.1% and 98.9% without them).
- Mutants: 27 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
- Scan: sixteen chains of 1,167 to 1,168 flops, five lockup latches, none ending on a synchronizer's first stage, with the chain definition written as JSON and DEF.
- Global and detailed routing: no overflow, and no router marker after five iterations, both in the route stage and when the ECO routes the design again (runs/route-fifth.rst). The router peaks at 47.8 GB, above the machine's 47 GB of memory; a 48 GB swap file, added by hand and not part of the build, is in place for anything run beside it.
- The ECO on the routed database: repair on extracted parasitics, then the whole design routed again from the kept guides (1 hour 54 minutes). On the flow's own extraction it took setup at SS from -5.7 to +24.8 ps and hold from -17.8 to +14.1 ps at SS and from -11.8 to +4.6 ps at FF, with no pin over its slew limit (runs/route-fifth.rst).
- Shift-mode hold on the functional D inputs across the core_clk and apb_clk crossing, which scan enable replaces by SI for the whole of shift, is set aside with its reason written (constraints/shift.sdc).
- The register arrays: sign-off's rtl check passes on the fifth run's final netlist (15 of 18,691 registers rest on 64 random runs of 20,000 cycles, with no difference).
- Clocks, own check on the fifth run's final database with extracted parasitics: core skew 55.9 ps at SS and 42.5 ps at FF (limit 80), mask-port flops within +13.8 ps of the mean at SS and +6.8 ps at FF (limit 30).
- SRAM-input hold at FF, own check on the fifth run's final database: met at every macro input in every mode, worst +7.4 ps, with no hold buffer on any SRAM input path.
- Our own checks on the fifth run's final database pass for SLVT (23.1%), utilization (53.00% at the start, 54.81% at the end), chains and scan wiring (3.90% of routed wirelength), besides clocks and SRAM-input hold above, and the netlist simulations (scan shift, BIST with and without a forced fault, four-state reset) pass on its netlist.
- SIGNOFF PASS from `signoff run signoff/fsp.toml` on the fifth run's final database, at commit 04dcc0b (runs/route-fifth.rst).
- The fifth run's full sign-off (runs/route-fifth.rst): lock, size, design, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, routing, power, drop (ir), DRC (on the deck's sampled windows), LVS, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions and goals pass. The kit has no antenna rules.
- An own drop estimate that had read an impossible node voltage is settled: its session read Liberty, so the solver added the timer's default-activity power of about 4.5 W (runs/route-fifth.rst).

Open (the misses and weaknesses are in signoff/pending):
- The ECO routes the whole design again (1 hour 39 minutes at twelve threads), since the router, handed a routed database with a few nets unwired, assigned tracks to every net a second time beside the wires it had read.
- The SRAM clock hooks land 3.4 to 63.7 ps after their target of 40 ps before their pin flops, the chain-end tables latest (fourth run's tree, kept in the fifth); hold at every SRAM input passes with no buffer on it. A trial that feeds each hook from a line of buffers at its lane's clock gate brought them to -6.7 to +17.3 ps of the target at the clock-tree stage, with the same slack as before at global route and slightly better slack once routed and extracted; it is not in this commit's flow, and its ECO routing and sign-off have not been run (runs/route-fifth.rst).
- Size: the fifth run's final database has 148,289 instances with taps (sign-off counts 119,460 cells with buffers and ties aside), against the planned 50,000 and the limits file's ceiling of 100,000. The block has nine macros, not twelve.
- Straight edges at half-pixel slopes take a point-store word a line, so a full-height road with such edges overflows the lane (second review round, case 4).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off's slack check passes in every mode and corner after the ECO: setup +24.8 ps at SS, hold +4.6 ps at FF (full run); without the ECO (fourth run) setup -5.7 ps, hold -14.2 ps | runs/route-fifth.rst, runs/route-fourth.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | no worse than the worst setup of all paths at SS in sign-off's timing sessions after the ECO (+24.8 ps); their own slack was not read | runs/route-fifth.rst |
| Polygon stream, APB and test pins | 560 ps, 500 ps, 40% | setup and hold no worse than the worst of all paths in sign-off's timing sessions after the ECO (setup +24.8 ps at SS, hold +4.6 ps at FF) | runs/route-fifth.rst |
| Core skew | 80 ps | 55.9 ps at SS, 42.5 ps at FF, final database with extracted parasitics (own check) | runs/route-fifth.rst |
| Port flops | within 30 ps of the mean | +13.8 ps at SS, +6.8 ps at FF, extracted (own check) | runs/route-fifth.rst |
| SLVT share | at most 35% of cells | 23.1% of standard cells (final database) | runs/route-fifth.rst |
| Outline | rectangle, aspect within 1.4 | 258.4 x 215.7 um, 1.198 | runs/place-first.rst |
| Starting utilization | 53% | 53.00%, and 54.81% at the end | runs/route-fifth.rst |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | sign-off's drop check passes on the fifth run's final database: worst 6.23 mV on VDD (0.89% of the 0.70 V in its analysis) and 6.36 mV on VSS (0.91%), from the bump points, at 48.87 mW | runs/route-fifth.rst |
| Scan chains | sixteen, within two flops, lockups | 1,167 to 1,168, five DLLx1 | runs/route-fifth.rst |
| Scan wiring | under 8% of routed wirelength | 3.90% | runs/route-fifth.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros | 148,289 instances with taps, 119,460 cells in sign-off's count (buffers and ties aside), 9 macros (three lanes) | runs/route-fifth.rst |
| BIST | March C- on every macro, through the TAP | passes on the stitched netlist, a forced fault sets its macro's bit alone | runs/netlist-sims.rst |
| Coverage | 90% of lines and branches | 100% and 100%, with nine exclusions | runs/coverage.rst |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | runs/coverage.rst |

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
| doc/ | the plan (specification), interface, design review and test note |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/fsp.toml` counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.11 with pytest.

## Commands

The test command is `make ci`. It runs the model's tests, then sign-off's lock, design, bench, mutant and coverage checks beside the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the bump-source check, the floorplan and chain checks and the early sign-off run on the stitched database. A clean clone with CI=true (commit 6c046fd, an empty HOME) passed in 27 minutes on this machine (15 cores), beside a sign-off run.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | the flow to GDS, sign-off in every mode and corner, and our own checks and netlist simulations; hours; detailed routing peaked at 47.8 GB in the fifth run, so a 48 GB machine needs swap for anything run beside it |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, eco_route, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff` | GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff` |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
