# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final database of the third routed run, with every net routed and no router marker, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red (its mask-port flops in the column at the west edge), egress orange, control cyan, macros dark grey](runs/place.png)

## Status

The design is **not signed off**. The third routed run (runs/route-third.rst) is the first whose detailed route converges. The mask-port flops' placement region had pushed the west strip's logic into a band at 97% of its area, where the second run's markers gathered; with the region cut to the flops' own column, global routing needed one extra iteration and the router reached no marker in 1 hour 45 minutes. Sign-off then ran in full on that database taken to filler without the ECO stage (`make -j2 signoff FINAL_FROM=route SIGNOFF_JOBS=10`), since the ECO's repair left the hold misses as they were and its detailed route would have taken about half an hour more. Setup is met at SS in every mode on extracted parasitics (+33.9 ps), DRC, LVS and power pass, and hold misses by up to 8.4 ps at FF on the endpoints that the ECO left; the checks that had not reported when this README was written are listed below and in runs/route-third.rst. The RTL is that of commit 4fe5f7e. Flow and sign-off figures come from the flow of commit 27b0029 unless a row names another run. Two flow changes committed after it have not run through the flow yet: synthesis that maps register arrays to flops word by word (b2928b9), with which sign-off's rtl check passes on an unplaced database, and a clock tree that gives the mask-port flops a branch of their own (10a09db).

**RTL freeze.** The RTL is frozen at commit 4fe5f7e. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:
- The specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and test note (doc/test.rst).
- The reference model (72 checks) and sixteen generated cases.
- The whole RTL with three lanes. All twelve bench runs pass on the RTL under sign-off's own build, including the sustained workload at 99.9% of a beat a cycle.
- Coverage, in CI: 100% of lines and branches with nine exclusions of unreachable branches, each with its reason (99.1% and 98.9% without them).
- Mutants: 27 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
- Scan: sixteen chains of 1,169 to 1,170 flops, six lockup latches, none ending on a synchronizer's first stage, with the chain definition written as JSON and DEF.
- Global and detailed routing: no overflow, and no router marker after seven iterations (runs/route-third.rst). The router peaks at 45.6 GB, just under the machine's 47 GB; a 48 GB swap file, added by hand and not part of the build, held other jobs' pages while it ran.
- Shift-mode hold on the functional D inputs across the core_clk and apb_clk crossing, which scan enable replaces by SI for the whole of shift, is set aside with its reason written (constraints/shift.sdc).
- On the third run's routed database (runs/route-third.rst): sign-off's lock, size, design, structure, bench, coverage, equiv, gatesim, mutants, grid, placement, crossings, DRC (on the deck's 115 sampled windows of 572), LVS and power pass, and setup is met at SS in all four modes. Our own checks pass for SLVT (21.8%), utilization, chains, scan wiring (3.92% of routed wirelength) and core skew (76.0 ps at SS, 69.0 ps at FF), and the netlist simulations pass on its netlist.

Open (each is in signoff/pending):
- Hold at FF misses by up to 8.4 ps, on scan_in[13] and four scan hops, and at TT by 1.2 ps. The ECO stage's repair stopped short of them (RSZ-0064), and its detailed route went through the whole design again; a buffer at each pin that repair leaves, and a route of the touched nets alone, are not yet in the flow.
- The mask-port flops arrive up to 59.1 ps after the core domain's mean at SS, against 30 ps. The clock tree committed after the run gives them a branch of their own, which put them within 7 ps of the mean on global routes.
- Lane 0's chain-end table misses hold at its read enable by 1.7 ps at FF, with no hold buffer on SRAM input paths.
- Sign-off's rtl check finds 1,139 registers failing against the RTL, because synthesis packed the words of register arrays into wider ones. Synthesis committed after the run maps those arrays word by word, and the check then passes on an unplaced database.
- Sign-off's console output, read after the record was written (runs/route-third.rst): routing, drop (ir), corners, parasitics and macros pass; electrical fails on maximum slew, 51 pins over 320 ps at SS (worst 357.9 ps) and 89 at FF (401.6 ps), on a constant net that one tie cell drives across lane 2's linker and on two mask-port flops' outputs. The flow now gives each tied pin its own tie cell and repairs slew 15% under the limit; not yet through routing. The clocks, sdc, constrained and exceptions checks had not reported when the session ended.
- Size: 146,744 instances with taps at detailed routing, against the planned 50,000 and the limits file's ceiling of 100,000. The block has nine macros, not twelve.
- Straight edges at half-pixel slopes take a point-store word a line, so a full-height road with such edges overflows the lane (second review round, case 4).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off on the routed database: +33.9 ps setup at SS in every mode, hold -8.4 ps at FF and -1.2 ps at TT | runs/route-third.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | within sign-off's setup at SS (+33.9 ps worst of all paths) | runs/route-third.rst |
| Polygon stream, APB and test pins | 560 ps, 500 ps, 40% | setup within sign-off's +33.9 ps at SS; scan_in[13] misses hold by 8.4 ps at FF | runs/route-third.rst |
| Core skew | 80 ps | 76.0 ps at SS, 69.0 ps at FF, final database with extracted parasitics | runs/route-third.rst |
| Port flops | within 30 ps of the mean | up to +59.1 ps at SS, extracted | runs/route-third.rst |
| SLVT share | at most 35% of cells | 21.8% of standard cells (final database) | runs/route-third.rst |
| Outline | rectangle, aspect within 1.4 | 258.4 x 215.7 um, 1.198 | runs/place-first.rst |
| Starting utilization | 53% | 52.99%, and 54.77% at the end | runs/route-third.rst |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | sign-off's drop check had not reported from the third run when this was written; its power check passes | runs/route-third.rst |
| Scan chains | sixteen, within two flops, lockups | 1,169 to 1,170, six DLLx1 | runs/clock-tree.rst |
| Scan wiring | under 8% of routed wirelength | 3.92% | runs/route-third.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros | 146,744 instances with taps, 9 macros (three lanes) | runs/route-third.rst |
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

The test command is `make ci`. It runs the model's tests, then sign-off's lock, design, bench, mutant and coverage checks beside the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the bump-source check, the floorplan and chain checks and the early sign-off run on the stitched database. A clean clone with CI=true took about 36 minutes on this machine (15 cores), beside other runs.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | the flow to GDS, sign-off in every mode and corner, and our own checks and netlist simulations; hours; detailed routing peaked at 45.6 GB in the third run, so a 48 GB machine needs swap for anything run beside it |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff` | GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff` |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
