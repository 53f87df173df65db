# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final database of the fourth routed run, with every net routed and no router marker, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red (its mask-port flops in the column at the west edge), egress orange, control cyan, macros dark grey](runs/place.png)

## Status

The design is **not signed off**. The fourth routed run (runs/route-fourth.rst) took the whole flow from synthesis to GDS at commit ff95b0c, with synthesis that maps register arrays to flops word by word, the clock tree that gives the mask-port flops a branch of their own, a tie cell beside each tied pin and slew repaired under the limit. Global routing ended with no overflow and the router with no marker after five iterations (1 hour 23 minutes). The ECO stage's repair completed on the routed database, but its router then reworked the whole design with millions of markers and was stopped, so sign-off ran on the routed database taken to filler without the ECO (`make -j2 signoff FINAL_FROM=route SIGNOFF_JOBS=6`). On extracted parasitics setup misses by 5.7 ps at SS on one path and hold by up to 14.2 ps, the endpoints that the ECO's repair had mended; DRC, LVS, power, drop, crossings, clocks, the constraint checks, routing, macros and the rtl check pass. The run's verdict was SIGNOFF FAIL: besides slack and electrical, five checks failed only on pending rows that are now removed, and the record check on figures that this run, without --record, did not write. The RTL is that of commit 4fe5f7e. Flow and sign-off figures come from the flow of commit ff95b0c unless a row names another run; commits after it change the route stage (it no longer saves the router's guide updates) and the picture target, and have not run through the flow.

**RTL freeze.** The RTL is frozen at commit 4fe5f7e. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:
- The specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and test note (doc/test.rst).
- The reference model (72 checks) and sixteen generated cases.
- The whole RTL with three lanes. All twelve bench runs pass on the RTL under sign-off's own build, including the sustained workload at 99.9% of a beat a cycle.
- Coverage, in CI: 100% of lines and branches with nine exclusions of unreachable branches, each with its reason (99.1% and 98.9% without them).
- Mutants: 27 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
- Scan: sixteen chains of 1,167 to 1,168 flops, five lockup latches, none ending on a synchronizer's first stage, with the chain definition written as JSON and DEF.
- Global and detailed routing: no overflow, and no router marker after five iterations (runs/route-fourth.rst). The router peaks at 46.8 GB, just under the machine's 47 GB; a 48 GB swap file, added by hand and not part of the build, is in place for anything run beside it.
- Shift-mode hold on the functional D inputs across the core_clk and apb_clk crossing, which scan enable replaces by SI for the whole of shift, is set aside with its reason written (constraints/shift.sdc).
- The register arrays: sign-off's rtl check passes on the fourth run's final netlist (15 of 56,823 compare points rest on 20,000 random cycles, with no difference).
- Clocks, own check on the fourth run's final database with extracted parasitics: core skew 57.5 ps at SS and 43.4 ps at FF (limit 80), mask-port flops within +14.7 ps of the mean at SS and +7.5 ps at FF (limit 30; the third run read +59.1 ps).
- On the fourth run's routed database (runs/route-fourth.rst): sign-off's lock, size, design, structure, bench, coverage, equiv, gatesim, mutants, rtl, placement, crossings, macros, parasitics, corners, drop (ir), clocks, sdc, constrained, exceptions, routing, DRC (on the deck's sampled windows), LVS and power pass. Our own checks pass for SLVT (23.2%), utilization (53.00% at the start, 54.70% at the end), chains, scan wiring (3.85% of routed wirelength) and clocks, and the netlist simulations (scan shift, BIST with and without a forced fault, four-state reset) pass on its netlist.

Open (each is in signoff/pending):
- Timing on the routed database without the ECO: setup misses by 5.7 ps at SS on one path in lane 0 (chain-end table read data into the linker's records), and hold by 14.2 ps at SS, 11.8 ps at FF and 9.5 ps at TT, worst on scan_in[1] into its chain's first flop. The ECO's repair mends both on its own estimate.
- Maximum slew at SS: 5 pins over 320 ps (worst 329.5 ps) in the ingress; TT and FF pass. The third run had 51 pins over at SS and 89 at FF, from one tie cell across lane 2's linker, which the flow now replaces by a tie cell a pin.
- The ECO stage: its repair completes on the routed database (216 hold buffers), but its router reworks the whole design with millions of markers. The route stage no longer saves the router's guide updates, which is the lead cause; that has not been run yet.
- Lane 0's chain-end table misses hold at its read enable by 0.5 ps at FF (own check), with no hold buffer on any SRAM input path; the SRAM clock hooks of the chain-end tables land 27 to 64 ps after their target of 40 ps before their pin flops.
- Size: the fourth run's final database has 147,467 instances with taps, against the planned 50,000 and the limits file's ceiling of 100,000. The block has nine macros, not twelve.
- runs/signoff.csv holds an earlier run's figures; writing the fourth run's takes a full sign-off run with --record (about three hours).
- Straight edges at half-pixel slopes take a point-store word a line, so a full-height road with such edges overflows the lane (second review round, case 4).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off on the routed database without the ECO: setup -5.7 ps at SS on one path, hold -14.2 ps at SS, -11.8 ps at FF, -9.5 ps at TT | runs/route-fourth.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | no worse than sign-off's worst setup of all paths at SS (-5.7 ps, inside lane 0); their own slack was not read from this run | runs/route-fourth.rst |
| Polygon stream, APB and test pins | 560 ps, 500 ps, 40% | setup no worse than sign-off's worst of all paths at SS (-5.7 ps, inside lane 0); scan_in[1] misses hold by 14.2 ps at SS | runs/route-fourth.rst |
| Core skew | 80 ps | 57.5 ps at SS, 43.4 ps at FF, final database with extracted parasitics (own check) | runs/route-fourth.rst |
| Port flops | within 30 ps of the mean | +14.7 ps at SS, +7.5 ps at FF, extracted (own check) | runs/route-fourth.rst |
| SLVT share | at most 35% of cells | 23.2% of standard cells (final database) | runs/route-fourth.rst |
| Outline | rectangle, aspect within 1.4 | 258.4 x 215.7 um, 1.198 | runs/place-first.rst |
| Starting utilization | 53% | 53.00%, and 54.70% at the end | runs/route-fourth.rst |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | sign-off's drop check passes on the fourth run's routed database: worst 6.24 mV on VDD (0.89% of the 0.70 V in its analysis) and 6.36 mV on VSS, from the bump points | runs/route-fourth.rst |
| Scan chains | sixteen, within two flops, lockups | 1,167 to 1,168, five DLLx1 | runs/route-fourth.rst |
| Scan wiring | under 8% of routed wirelength | 3.85% | runs/route-fourth.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros | 147,467 instances with taps, 9 macros (three lanes) | runs/route-fourth.rst |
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

The test command is `make ci`. It runs the model's tests, then sign-off's lock, design, bench, mutant and coverage checks beside the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the bump-source check, the floorplan and chain checks and the early sign-off run on the stitched database. A clean clone with CI=true (commit af530fb, an empty HOME) passed in 26 minutes on this machine (15 cores), beside the flow's synthesis and placement.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | the flow to GDS, sign-off in every mode and corner, and our own checks and netlist simulations; hours; detailed routing peaked at 46.8 GB in the fourth run, so a 48 GB machine needs swap for anything run beside it |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, eco_route, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff` | GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff` |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
