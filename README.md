# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placed layout: lanes 0, 1 and 2 in blue, green and purple, ingress red, egress orange, control cyan, macros grey](runs/place.png)

## Status

The design is **not signed off**. The figures below come from commit 4fe5f7e unless a row says otherwise.

Closed:
- The specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and test note (doc/test.rst).
- The reference model, which passes its 72 checks, and fourteen generated cases.
- The whole RTL with three lanes. All eleven runs of the self-checking testbench pass on the RTL under sign-off's own build, including the sustained workload at 99.9% of a beat a cycle, BIST through the TAP with a forced fault, and every reset alone and together.
- Sign-off's mutant check: 27 of 30 mutants caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
- The flow through detailed placement, with every stage check passing, the floorplan check passing, and the early sign-off run (sdc, constrained, exceptions, taps) passing on the placed database.

Open (each is in signoff/pending):
- Size. Three lanes synthesize to 131,910 cells and place as 132,408 against the planned 50,000 and the limits file's ceiling of 100,000, and the block has nine macros, not twelve. Sign-off's size check, whose bar is 1.5 times the ceiling, passes. The linker's records hold about 2,400 flip-flops a lane.
- Timing. Setup is met at SS after detailed placement by 2.7 ps in the functional and capture modes, with placement parasitics and ideal clocks. No clock tree, timing repair or routed parasitics yet.
- Scan chains are not stitched, and there is no clock tree, routing, GDS or full sign-off run yet.
- Straight edges at half-pixel slopes take a point-store word a line, so a full-height road with such edges overflows the lane (second review round, case 4).
- The four-state reset simulation, the chain shift simulation, BIST on the netlist, and the SLVT, skew, IR and scan-wiring scripts are not written yet.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | +2.7 ps setup, +17.7 ps hold, after detailed placement, ideal clocks | runs/place-second.rst |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | constraints/ |
| Mask inputs | 815 ps input delay | +315.0 ps slack at placement | runs/place-second.rst |
| mask_ready | 815 ps output delay, from a flop | +143.0 ps slack at placement | runs/place-second.rst |
| Polygon outputs | 560 ps output delay | +338.7 ps slack at placement | runs/place-second.rst |
| poly_tready | 500 ps input delay | +360.0 ps slack at placement | runs/place-second.rst |
| APB and test pins | 40% of their clock | constrained, early sign-off passes | runs/place-first.rst |
| Core skew | 80 ps | not measured, no clock tree yet | |
| SLVT share | at most 35% of cells | 22.7% of 132,408 cells | runs/place-second.rst |
| Outline | rectangle, aspect within 1.4 | 258.4 x 215.7 um, 1.198 | runs/place-first.rst |
| Starting utilization | 53% | 53.0% | runs/place-first.rst |
| Layers | signals M1 to M7, power on M8 and M9 | set in flow/settings.tcl, held by the floorplan check | runs/place-first.rst |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | not run | |
| Scan wiring | under 8% of routed wirelength | not measured, chains not stitched | |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% | bench run test=workload, commit 4fe5f7e |
| Size | about 50,000 placed instances, 12 macros | 132,408 cells, 9 macros (three lanes) | runs/place-second.rst |
| BIST | March C- on every macro | passes, and a forced fault sets its macro's bit alone | bench runs test=bist and test=bist_fault |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | runs/mutants.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, `LANES` in `fsp_pkg` |
| tb/ | the top-level testbench and the SRAM macro models |
| model/ | the reference model, its tests and the case generator |
| tests/cases/ | cases written by `model/gen_cases.py` |
| constraints/ | one SDC per mode, with the part they share |
| flow/ | synthesis settings, the OpenROAD stages and the layout picture |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | the plan (specification), interface, design review and test note |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/fsp.toml` counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, KLayout and Python 3.11 with pytest.

## Commands

The test command is `make ci`, which took about 35 minutes in a clean clone on this machine (15 cores). It runs the model's tests, then sign-off's lock, design, bench and mutant checks beside the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the floorplan check and the early sign-off run on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global_place`, `make place` | the flow, one stage at a time, each saving a database under `build/flow` and redone only when its inputs change |
| `make picture` | the layout picture in runs/ |
