# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and measured results

TARGETS_TABLE

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, `LANES` in `fsp_pkg` |
| tb/ | the top-level testbench and the SRAM macro models |
| model/ | the reference model, its tests and the case generator |
| tests/cases/ | cases written by `model/gen_cases.py` |
| constraints/ | one SDC per mode, with the part they share |
| flow/ | synthesis settings and the OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | the plan (specification), interface, design review and test note |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/fsp.toml` counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3.11 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench and mutant checks, the flow through global placement, the early sign-off run on the placed database, and the floorplan check |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global_place`, `make place` | the flow, one stage at a time, each saving a database under `build/flow` |
