# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final database of the second routed run, routed with two router iterations, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red, egress orange, control cyan, macros dark grey; the router's markers cluster along the west edge](runs/place.png)

## Status

The design is **not signed off**. Detailed routing does not converge yet: in the second routed run (runs/route-second.rst) the router's markers fell from 68,836 to 15,485 over five iterations and then by only 9% an iteration, at 20 to 40 minutes each, so it was stopped. Nearly all its markers lie along the west edge's first 20 um, where lane 0's linker records meet the mask input pins. To let sign-off read a fully wired database meanwhile, the flow can end the router early (`ROUTE_END_ITER`) and take the routed database to filler without the ECO stage (`FINAL_FROM=route`). Sign-off then ran in full on a database routed with two iterations (26,772 markers), the first run with extracted parasitics; what it had printed when this README was written is in runs/route-second.rst, and the rest of that run is not recorded. The RTL is that of commit 4fe5f7e. Flow and sign-off figures come from the flow of commit b654c5b (`make -j2 signoff FINAL_FROM=route ROUTE_END_ITER=1`) unless a row names another run.

**RTL freeze.** The RTL is frozen at commit 4fe5f7e. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:
- The specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and test note (doc/test.rst).
- The reference model (72 checks) and sixteen generated cases.
- The whole RTL with three lanes. All twelve bench runs pass on the RTL under sign-off's own build, including the sustained workload at 99.9% of a beat a cycle.
- Coverage, in CI: 100% of lines and branches with nine exclusions of unreachable branches, each with its reason (99.1% and 98.9% without them).
- Mutants: 27 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
- Scan: sixteen chains of 1,169 to 1,170 flops, six lockup latches, none ending on a synchronizer's first stage, with the chain definition written as JSON and DEF.
- On the first run's final netlist (runs/signoff-first.rst): equivalence with the synthesized netlist, gate simulation of every bench run, clock-domain crossings, structure, placement, macros and the power grid pass in sign-off, and our own simulations shift every chain, run BIST through the TAP on all nine macros (a forced fault reads its macro alone) and find no control output unknown after reset.
- Hold buffers: a hold margin of 5 ps over the SDC's 10 ps uncertainty cut them from 10,521 to 3,241, and the flow's own slack after global route is now +5.0 ps setup at SS (runs/route-second.rst).
- Global route with no overflow.
- On the wired database (runs/route-second.rst): sign-off's lock, size, design, structure, bench, coverage, equiv, mutants, placement, gatesim and crossings pass; our own checks pass for SLVT (21.8%), utilization, chains, scan wiring (4.18% of routed wirelength) and hold at every SRAM input at FF (no hold buffer on those paths), and the netlist simulations pass on its netlist.

Open (each is in signoff/pending):
- Detailed routing, which stalls at about 15,000 markers along the west edge. It peaks at 47.8 GB, more than the machine's 47 GB: a swap file was added by hand for it. The DRC and LVS misses of the wired database (14 rules, 706 shorts) sit in the same cluster.
- Timing on extracted parasitics, in the sessions that had finished: func setup -33.3 ps at SS, hold -13.8 ps at FF in capture and bist, and -199.4 ps of hold at SS in shift mode on the APB request's crossing into its core-clock synchronizer, which the flow's own SDC does not time for hold. Power, drop, corners and the other timing checks had not reported when this README was written.
- Clock skew on the final database with extracted parasitics: 119.2 ps among the core domain's flops at SS against 80 ps, and the mask-port flops up to 71.6 ps after the mean against 30 ps.
- Sign-off's rtl check finds 1,139 registers failing against the RTL, while equivalence and gate simulation pass. The failing registers are arrays that synthesis maps from inferred memories; two synthesis trials did not clear it (runs/route-second.rst).
- Size: 146,799 instances with taps at detailed routing, against the planned 50,000 and the limits file's ceiling of 100,000. The block has nine macros, not twelve.
- Straight edges at half-pixel slopes take a point-store word a line, so a full-height road with such edges overflows the lane (second review round, case 4).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off on the wired database: -33.3 ps setup at SS (func), -13.8 ps hold at FF, -199.4 ps hold at SS in shift | runs/route-second.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | met in the flow's own figures after global route (worst setup +5.0 ps); sign-off's port paths not read yet | runs/route-second.rst |
| Polygon stream, APB and test pins | 560 ps, 500 ps, 40% | not judged on routed parasitics yet | |
| Core skew | 80 ps | 119.2 ps at SS, final database with extracted parasitics | runs/route-second.rst |
| Port flops | within 30 ps of the mean | up to +71.6 ps at SS, extracted | runs/route-second.rst |
| SLVT share | at most 35% of cells | 21.8% of standard cells (final database, wired) | runs/route-second.rst |
| Outline | rectangle, aspect within 1.4 | 258.4 x 215.7 um, 1.198 | runs/place-first.rst |
| Starting utilization | 53% | 52.99%, and 54.78% at the end | runs/route-second.rst |
| Layers | signals M1 to M7, power on M8 and M9 | no signal wire above M7 in global or detailed routing | runs/route-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | sign-off's power and drop checks had not reported from the wired run when this was written | runs/route-second.rst |
| Scan chains | sixteen, within two flops, lockups | 1,169 to 1,170, six DLLx1 | runs/clock-tree.rst |
| Scan wiring | under 8% of routed wirelength | 4.18%, on wires that still hold the router's shorts | runs/route-second.rst |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% | bench run test=workload |
| Size | about 50,000 placed instances, 12 macros | 146,799 instances with taps, 9 macros (three lanes) | runs/route-second.rst |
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
| `make signoff` | the flow to GDS, sign-off in every mode and corner, and our own checks and netlist simulations; hours; detailed routing peaks at 47.8 GB, so a 48 GB machine needs swap |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff` | GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff` |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
