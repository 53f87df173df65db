# Suhail-FSP

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras on a 128-bit stream, marks each pixel drivable when its label matches one of eight programmed classes, traces the outlines and holes of the drivable regions row by row, simplifies each contour with Douglas-Peucker against a programmed tolerance, and sends the polygons on a 64-bit AXI4-Stream. It is one flat block, `fsp`, implemented in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Routed database of the ninth run, the mended RTL laid out again from placement with test_mode live in the flow, after the ECO moved two clock leaf buffers and routed the design again, ahead of filler, with every net routed and no router marker, cells by unit: lanes 0, 1 and 2 in blue, green and purple, ingress red (its mask-port flops in the column at the west edge), egress orange, control cyan, macros dark grey](runs/place.png)

## Targets and measured results

The release column gives release 1.0 (below), commit 0fce8b8: the sixth routed run's final database, the clean rebuild of commit 91d2a80 with the RTL before the mends, and sign-off's full runs on it (runs/release-1.0.rst). The ninth-run column gives the mended RTL's layout: the eighth run's clean rebuild up to scan stitching, laid out again from placement with the flow SDC and place stage of commit 236a448 (runs/route-ninth.rst), with figures from sign-off's full run with --record on its final database, the flow's logs and our own checks on its routed database. Sign-off's two full runs on the ninth run's first final database failed one item, the clock-pin slew at the typical corner. The ECO of commit 39844cd moved two lane clock leaf buffers and routed the design again. **Sign-off's full run with --record on that final database, at commit 39844cd, ended SIGNOFF PASS with 28 checks passed** in 2 hours 23 minutes, and its figures are now runs/signoff.csv. No --release run has been made on it, so release 1.0 stays at commit 0fce8b8.

| Target | Specification | Release 1.0, commit 0fce8b8 | Ninth run |
|---|---|---|---|
| Clock at SS | 800 MHz (1.25 ns) | sign-off's slack check passes in every mode at SS, TT and FF: setup +95.4 ps at SS (shift and capture, a reset input; +110.3 ps in func and bist), hold +5.5 ps at FF (runs/release-1.0.rst) | sign-off's slack check passes in every mode at SS, TT and FF: setup +8.0 ps at SS (func, capture and bist, core_rst_n into the TAP's core reset synchronizer; +109.9 ps in shift, core_rst_n's test-mode reset paths), hold +4.7 ps at FF, +18.7 ps at SS and +12.1 ps at TT (runs/route-ninth.rst) |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's SDC | unchanged |
| Mask inputs | 815 ps input delay | setup +161.1 ps at SS, hold +8.4 ps at FF (worst pins, func, capture and bist) (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| mask_ready | 815 ps output delay, from a flop | setup +239.9 ps at SS, hold +69.8 ps at FF (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| Polygon outputs | 560 ps output delay | setup +395.5 ps at SS, hold +45.3 ps at FF (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| poly_tready | 500 ps input delay | setup +398.3 ps at SS, hold +28.0 ps at FF (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| APB | 40% of apb_clk | inputs +2,581.3 ps setup, +17.5 ps hold; outputs +2,750.0 ps setup, +43.0 ps hold (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| Scan and JTAG pins | 40% of their clock | scan_in +426.9 / +8.4 ps, scan_out +389.2 / +39.6 ps, tms and tdi +11,753.7 / +8.2 ps, tdo +1,737.7 / +10,084.4 ps (setup at SS / hold at FF, func) (runs/release-1.0.rst) | sign-off's slack check passes on these paths in every mode; per-port figures were not measured on this run |
| Scan enable and test mode | 40% of their clock | not timed: held by case analysis in every mode | scan_en in capture at SS: +89.8 ps to the core flops, +140.7 ps to the apb_clk flops, +227.8 ps to the tck flops, 131.7 to 492.5 ps after the pin (make scan-enable-delay, routed again and extracted); test_mode in shift at the 10 ns shift clock, where sign-off's slack check passes |
| Core skew | 80 ps | 39.7 ps at SS, 34.3 ps at FF, extracted (own check) (runs/route-sixth.rst) | 73.8 ps at SS, 54.5 ps at FF, extracted, in all four modes (own clock check) |
| Port flops | within 30 ps of the mean | -13.1 ps at SS, -3.5 ps at FF (own check) (runs/route-sixth.rst) | -11.5 ps at SS, -7.3 ps at FF (own check) |
| SRAM clock hooks | 40 ps ahead of their pin flops, +-20 ps, at SS | 20.0 to 44.1 ps ahead, all twelve clock pins, routed and extracted (own check) (runs/route-sixth.rst) | 21.1 to 42.9 ps ahead, all twelve clock pins, routed and extracted (own check); every SRAM input meets hold at FF in four modes with no hold buffer on it |
| SLVT share | at most 35% of cells | 25.4% of standard cells (runs/route-sixth.rst) | 26.2% of standard cells (own check) |
| Outline | rectangle, aspect within 1.4, 53% starting utilization | 270.5 x 226.0 um (61,139 um2, aspect 1.197), 53.00% at the start, 54.77% at the end (runs/route-sixth.rst) | 270.8 x 226.5 um (61,347 um2, aspect 1.195), 53.00% at the start, 54.27% at the end (own check) |
| Layers | signals M1 to M7, power on M8 and M9 | 675 um of signal wire on M7 and none above it (sign-off's routing check) (runs/release-1.0.rst) | 1,806 um of signal wire on M7 and none above it (sign-off's routing check) |
| Static IR drop | 3% at 1.25 x peak (2.4% at peak) | worst 3.73 mV on VDD (0.53% of the 0.70 V in sign-off's analysis) and 4.55 mV on VSS (0.65%), from the bump points, at 51.40 mW (runs/release-1.0.rst) | worst 3.84 mV on VDD (0.55% of the 0.70 V in sign-off's analysis) and 4.48 mV on VSS (0.64%), from the bump points, at 51.71 mW (sign-off's drop check, 2 of 2 items) |
| Scan chains | sixteen, within two flops, lockups | 1,260 to 1,261 flops, four lockup latches (DLLx1) (runs/route-sixth.rst) | sixteen of 1,274 flops, four lockup latches (own check on the routed database) |
| Scan wiring | under 8% of routed wirelength | 3.58% (runs/route-sixth.rst) | 3.56% (own check) |
| Sustained rate | one beat a cycle (goal at least 99.5%) | 99.9% (sign-off's bench, workload run) (runs/release-1.0.rst) | 99.9% (sign-off's bench on the mended RTL) |
| Size | about 50,000 placed instances, 12 macros (requirement's estimate); about 170,000 with taps and three lanes (plan, section Size) | 169,304 instances with taps (160,888 cells in sign-off's count, 153,657 synthesized), 9 macros (runs/route-sixth.rst) | 168,346 instances with taps (159,914 standard cells in sign-off's count, 153,500 synthesized), 9 macros |
| Point store on straight edges | a 1024-line road bounded by straight edges within one eighth of the store from a tolerance of one pixel | at most 142 words in the model at every slope up to 4 pixels a line; the RTL's output matches the model's on every road case (model tests, bench) | the linker and point store are unchanged, and the RTL matches the model on every road case |
| BIST | March C- on every macro, through the TAP | passes on the final netlist, done 26.9 us after start, a forced fault sets its macro's bit alone (runs/release-1.0.rst) | passes on the final netlist through the TAP, all nine macros clean and only the faulted macro's bit with a fault; all 16 chains shift their 20,384 flops as defined (make netlist-sims) |
| Coverage | 90% of lines and branches | 100% and 100%, with nine exclusions (runs/release-1.0.rst) | 100% of 1,886 lines and 100% of 813 branches, with nine exclusions (CI on commit 9575c05) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (runs/release-1.0.rst, runs/mutants.rst) | 30 of 30, 19 of 20 (CI on commit 9575c05) |
| Hand-off views | read back against the final database | PASS: Liberty within 2.2 ps of flat timing at every port, abstract equal to the GDS, no unconstrained endpoint in any mode (runs/release-1.0.rst) | not written from this run |
| Router memory | every stage under 40 GB at a pinned thread count, without swap | not met: route 45.4 GB in the sixth run and 45.0 GB in the seventh (commit f60877e's flow), twelve threads; the seventh run's ECO routed nothing (runs/route-sixth.rst, runs/route-seventh.rst) | not met: 45.5 GB in the route stage (the router's own figure 46.6 GB) and 46.7 GB in eco_route (47.8 GB), twelve threads |
| Turnaround | a clean rebuild to sign-off within 6 hours | about 5 h 13 min for commit f60877e's flow: 3 h 25 min to the GDS (the sixth run's stage times up to repair, the seventh run's after) and sign-off's full run in 1 h 47 min; not yet shown on one clean rebuild in one session (6 h 27 min and two sign-off runs of about 3 h for the release) (runs/route-seventh.rst) | not shown: this run started at placement from the eighth run's stitched database, which took 35.3 minutes to build; placement to the first GDS took 3 hours 13 minutes, the ECO's second route to the signed-off GDS 2 hours 32 minutes, and sign-off 2 hours 23 minutes |

## Release 1.0

Release 1.0 is commit 0fce8b8, with the sixth routed run's final database. A full run of `signoff run signoff/fsp.toml` (signoff 1.6d) with --record on that database ended **SIGNOFF PASS** with 28 checks passed, and its figures are the commit's runs/signoff.csv. The release run (`--release`, signoff 1.6d) on the same databases at commit 0fce8b8 took 3 hours 0 minutes and ended **SIGNOFF PASS fsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**, with every recorded figure equal to the record (runs/release-1.0.rst). Release 1.0 is signed off. CI passed on clean clones of 0fce8b8 and 1a96b22, and `make handoff` and its read-back pass on the release database.

The sixth routed run is the first clean rebuild of one commit: commit 91d2a80, cloned afresh with an empty build folder, under `make signoff` (runs/route-sixth.rst). It wrote the rehearsal's netlist byte for byte and met setup and hold at every stage. The router ended with no marker after 1 hour 54 minutes at a peak of 45.4 GB. Hold missed on extraction by up to 20.5 ps at SS and 12.7 ps at FF, so the ECO put in 772 hold buffers and routed the whole design again, to +95.1 ps of setup at SS and +5.5 ps of hold at FF. The GDS was ready 6 hours 27 minutes after the clone. Commit 0fce8b8 differs from 91d2a80 in the bench, the netlist-simulation and hand-off scripts and the records, not in the RTL, constraints or flow: in a checkout of 0fce8b8 with the sixth run's build folder, `make gds` keeps all fifteen stages (inputs unchanged), so the database is that commit's build.

The run records are runs/release-1.0.rst (the release), runs/route-sixth.rst (the rebuild) and runs/handoff-readback.rst (the views). signoff/pending is empty. runs/route-fifth.rst keeps the fifth run, signed off at commit 04dcc0b before the slope window.

**RTL freeze.** The release's RTL was frozen at commit c94b3b4 (it was frozen at 4fe5f7e before, and changed at 3bead14 for the slope window and at c94b3b4 for the window test's timing miss at placement). It changed again for the stream and reset-domain faults of the section below, each with a failing test, and is now frozen at commit f3dae10.

| Exit criterion | Where it is shown | State on the clean rebuild |
|---|---|---|
| Every mode closes at both corners against the targets | `make signoff`: sign-off's slack, electrical and clock checks (release run SIGNOFF PASS); tests/port_slack.py | met: sign-off's slack check passes in all four modes at SS, TT and FF (+95.4 ps setup, +5.5 ps hold), and every port interface has positive slack (tests/port_slack.py, within 0.004 ps of sign-off's sessions) |
| Netlist simulations shift every chain and, through the TAP, show BIST passing on all macros (12 in the requirement's four-lane estimate, 9 in the three-lane plan, doc/plan.rst section Size) | `make netlist-sims` | met on the final netlist: all 16 chains shift their 20,174 flops as defined, and the BIST passes on all nine macros clean and fails only the faulted macro's bit |
| Chain balance, lockup latches and scan wiring measured on the routed database | `make layout-checks` (check-chains, check-scan-wiring) | met: 16 chains of 1,260 or 1,261, four lockups, scan wiring 3.58% |
| GDS, final netlist, abstract, constraints per mode, scan-chain definition and a one-page test note handed over | `make handoff`, `make handoff-check`, doc/test.rst | met: all fifteen views built from the final database and read back, PASS |

Closed:
- Sign-off of the mended RTL: the ninth run's final database, routed again by the ECO of commit 39844cd, passes sign-off's full run with --record (SIGNOFF PASS, 28 checks), including the clock-pin slew at the typical corner (at most 56.0 ps against 60 ps) that failed on its first layout (runs/route-ninth.rst).
- The four stream faults and three reset-domain hazards of the mended RTL, each with a bench test or an assertion that failed before its mend and passes after it (The mended RTL, the eighth and the ninth run, below).
- scan_en and test_mode are timed: scan_en in capture at the core period against its 500 ps budget and in shift at the 10 ns shift clock, test_mode in shift, on a scan-enable tree built from the placement. On the ninth run's database, routed again by the ECO, scan_en meets its budget at SS with +89.8 ps (own session, make scan-enable-delay), and sign-off's slack check passes in shift and capture, test_mode's paths and the reset inputs' test-mode paths among them.
- The documents state when mask_ready opens around BIST, the simplifier's worst case (1.5 n x n + 20 n cycles for n vertices), how old STATUS and the counters may be (14 apb_clk cycles) and how late a write may miss a frame (12), the counters' corner cases, the road behind the T = 1.5 figure, and the clock gate's Liberty change that the shift and bist constraints need.
- The specification (doc/plan.rst) with the slope window, the interface (doc/interface.rst), the review table with the revision's and the window's reviews (doc/design_review.rst), the integration notes (doc/integration.rst) and the one-page test note (doc/test.rst), all on the release database.
- Straight edges at any slope: the reference model (91 tests) and the RTL keep a slope window in the chain-end word. A 1024-line road bounded by two half-pixel edges takes 142 point-store words from a tolerance of one pixel.
- The planned size, derived by unit from the synthesis counts (doc/plan.rst, section Size), met by the release database.
- SRAM clock hooks: each SRAM hangs on a line of buffers from a BUFx8 beside its lane's clock gate, and all twelve clock pins land 20.0 to 44.1 ps ahead of their pin flops on the release database; every SRAM input meets hold at FF with no hold buffer on it (worst +7.7 ps).
- Mutants 30 of 30 over all modules and 19 of 20 in control logic (runs/mutants.rst).
- Hand-off views: `make handoff` writes fifteen views, now with an early Liberty model per corner, whose clock-to-output tables come from the earliest paths, and `make handoff-check` reads them back with no miss (runs/handoff-readback.rst, section Early clock-to-output models).
- Repeatability: the clean rebuild wrote the rehearsal's netlist and figures at every stage, and every stage's key is a hash of its inputs' content.
- The ECO: three attempts to route only the nets that it touched failed (a new session with the other nets' guides cleared, the router's own session, and the other nets held as special wiring), so in the release's flow the ECO routed the whole design again (runs/route-memory.rst). Since commit f60877e it first repairs in place by cell flavour, which routes nothing, and only a miss that this cannot mend leads to the second full route (The mended RTL, the eighth and the ninth run, below).

Open:
- The ninth run's final database is signed off (SIGNOFF PASS with --record at commit 39844cd), but it is not yet a release: no --release run, and no hand-off views from it.
- Router memory: the route stage peaked at 45.5 GB in the ninth run and its eco_route at 46.7 GB (the router's own figure 47.8 GB, with swap in use), against 46.2 GB in the eighth and 45.4 GB in the sixth, with jemalloc and twelve threads, over the 40 GB target. The router builds each checkerboard batch of workers over the whole die, and the memory climbs within a batch and falls between batches, so the threads do little to it; the guides and layers are untried (runs/route-memory.rst).
- Turnaround: a clean rebuild to sign-off within 6 hours is not yet shown. The eighth run took 3 hours 44 minutes from synthesis to its GDS; the ninth, which started from the eighth run's stitched database, 3 hours 13 minutes from placement to its first GDS, then 2 hours 32 minutes for the ECO's moves and second route to the GDS that sign-off read, and sign-off's full run on it 2 hours 23 minutes more.
- Clock-pin slew at the typical corner is first timed in the eco stage. The clock tree stage leaves the leaf buffers of a lane's gated clock on one column, up to 13 um from their flops, and does not time the typical corner; a leaf that comes within 5 ps of the 60 ps limit there costs a second route of the whole design (2 hours). After that route one leaf that the ECO had not moved reads 56.0 ps, inside the ECO's margin.
- The final database read back from DEF has no module hierarchy, so our own timing checks read the routed database ahead of filler, and the hand-off views have not been written from a read-back database, nor from the eighth or the ninth run.
- CI took 26.7 minutes on a clean clone of commit 9575c05 beside the eighth run's layout, over its aim of 20.
- One mutant survives in control logic: the reset of the linker's join register, which differs only for one edge after a one-edge reset and which no port or macro pin can see (runs/mutants.rst).
- Weaknesses of the mends, found while they were written and not tested: a frame whose camera never sends its H-th mask_eor and never restarts now holds its lane, as the interface's frame end implies; a BIST run ended early waits for as long as poly_tready stalls the frame on the stream, and the case of held frames with none begun and poly_tready high rests on reasoning alone; status read across a core reset relies on the reset's minimum length; and in test mode a Capture-DR just after a core reset ends can show done with the fail bits cleared, outside the documented use of test mode.
- A merged ring can cross itself where a region is narrower than a pixel, so the design review's claim that every contour is a simple ring holds for the traced boundary, not for the merged one.
- No ATPG patterns or fault coverage, and capture mode has not been simulated. The IDCODE's manufacturer field is 0.
- The SRAM figures are estimates on the kit's typical-only views with a 10% derate, and the SRAM power is the specification's estimate (doc/integration.rst, section Estimates).

### Rebuilding and handing off

On a machine of 15 cores and 47 GB with a swap file, from an empty build folder:

```
make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12   # the flow to GDS, sign-off writing runs/signoff.csv, our own checks
git commit runs/signoff.csv
make signoff-run SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 SIGNOFF_OUT=build/signoff/release
make handoff && make handoff-check                   # views under build/handoff, and their read-back
```

## The mended RTL, the eighth and the ninth run

Since release 1.0 the RTL has four stream mends and three reset-domain mends, and the constraints time scan_en and test_mode for the first time. The RTL is frozen at commit f3dae10. runs/route-eighth.rst gives each fault, its mend and the bench test that failed before the mend and passes after it:

| Fault | Test in the bench |
|---|---|
| a configuration written while a start-of-frame waited for a lane reached that frame | config_while_parked |
| a BIST run ended before its March left part of a frame on the stream, and later frames left out of order | bist_end_stalled |
| a lane ended a frame at its last row's W/16-th beat while the ingress kept the camera bound to it until the H-th mask_eor | last_row_tail, last_row_restart |
| after an overflow the lane still scanned every transition, so the mask port ran at 12.6% of full rate | overflow_rate |
| the held configuration and status words were cleared by their own domain's reset while the other side could load them | assertions config_held_stable and status_held_stable in rtl/fsp_apb_regs.sv |
| a core reset cleared the BIST fail flags while the TAP still captured them under the synchronized done | bist_core_reset, also in test mode |

Capture mode leaves scan_en free and times it at the core period against its 500 ps budget, and shift mode leaves scan_en and test_mode free and times them at the 10 ns shift clock (4,000 ps). test_mode is set before the first shift and held to the last capture, so it is timed at the shift clock alone and listed as a static crossing in shift. The place stage builds scan_en's tree from the placement (flow/scan_enable_tree.tcl), with separate trees to the lane clock gates and to the flops of apb_clk and tck, whose clocks arrive ahead of the core mean from which the budget counts. Into apb_clk and tck, scan_en keeps one core period with the clock latency of both ends instead of the crossing bound.

The eighth routed run (runs/route-eighth.rst) is a clean rebuild of the mended RTL on a new machine, whose build folder was empty at the start of the session. Two attempts stopped on findings before it: stitching had ordered the TAP's done synchronizer second stage first, and after the clock tree scan_en missed at the lane clock gates and at the apb_clk and tck flops. The fixes changed the constraints, so every stage ran again from synthesis, at 21:13. The GDS was written at 00:57, 3 hours 44 minutes later.

| Stage | Minutes | Setup SS | Hold FF | Repair |
|---|---|---|---|---|
| synthesis to placement | 35.3 | | | scan enable tree of 714 buffers |
| clock tree, repair | 25.0 | +20.3 ps | +5.0 ps | 1,988 hold buffers |
| global route | 18.1 | +13.3 ps | +8.0 ps | 735 hold buffers, no overflow |
| detailed route | 111.1 | | | 0 markers, 854,138 um, peak 46.2 GB |
| routed, extracted | | +11.0 ps | -7.9 ps | 13 slew pins |
| ECO in place, final, GDS | 25.0 | +11.0 ps | +1.0 ps | 16 flavour changes, every wire kept |

The first ECO attempt read -1,337.6 ps of setup after its flavour changes, because a swap drops the parasitics of its cell's nets and five of them were mask-port flops. The ECO now reads the routed SPEF again after each round (commit 2764cb6). Sign-off's full run with --record on the eighth run's final database failed four items: setup by up to 235.6 ps at SS in shift and capture on core_rst_n through the test-mode side of the core reset multiplexer into the registers' synchronous resets, hold by 0.7 ps at FF in shift on test_mode into the TAP's start synchronizer, and test_mode meeting logic with no buffer. All came from that run's flow SDC, which held test_mode low by case analysis: repair never saw the test-mode reset paths, and buffer_ports, which reads the functional SDC, skips an input that the SDC holds constant.

The ninth routed run (runs/route-ninth.rst) keeps the eighth run's databases up to scan stitching, whose inputs did not change, and lays the design out again from placement with commit 236a448: the flow SDC leaves test_mode free, with the budget that shift mode gives the pin's own paths (6,500 ps from its input delay's reference), and the place stage gives test_mode an input buffer. After the clock tree the test-mode reset paths missed by 306.9 ps in the flow's timing, and repair took them to +10.6 ps with 88 resized cells and 8 buffers.

| Stage | Minutes | Setup SS | Hold FF | Repair |
|---|---|---|---|---|
| placement | 11.2 | | | scan enable tree, test_mode buffer |
| clock tree, repair | 27.4 | +10.6 ps | +5.0 ps | 88 resized, 8 buffers, 1,988 hold buffers |
| global route | 21.8 | +5.1 ps | +8.0 ps | 735 hold buffers, no overflow |
| detailed route | 111.9 | | | 0 markers, 854,166 um, peak 45.5 GB |
| routed, extracted | | +12.1 ps | -8.0 ps | 13 slew pins |
| ECO in place, final, GDS | 21.5 | +12.1 ps | +1.4 ps | 18 flavour changes, every wire kept |

The GDS was written at 06:46, 3 hours 13 minutes after placement started. Sign-off's two full runs with --record on that final database (at commits 236a448 and 41627c9) passed every item of the eighth run's four misses, and failed one check that the flow had never timed: the clock-pin slew at the typical corner, 65.2 ps against 60 ps at 37 flops of two lane leaf nets. The tree builder had put every leaf buffer of those lanes' gated clocks on one column, and these two lay 12 to 13 um from their flops; the fastest flavour of the buffer still gave 63.2 ps. The eco stage of commit 39844cd reads the typical corner as a third one, moves a clock buffer whose flops come within 5 ps of the limit to the median of its pins, and routes the whole design again from the kept guides:

| Stage | Minutes | Setup SS | Hold FF | Repair |
|---|---|---|---|---|
| ECO, moves and repair | 27.2 | | | 18 flavour changes, 2 leaf buffers moved, 5 slew buffers, 437 hold buffers |
| eco_route | 117.0 | +8.0 ps | +4.7 ps | 0 markers, 854,315 um, peak 46.7 GB |
| final, GDS | 7.3 | | | |

The typical clock-pin slew is then at most 56.0 ps (own session on the rerouted database), and the GDS was written at 19:24. Sign-off's full run with --record on that final database (checkout of commit 39844cd, 12 jobs) ended **SIGNOFF PASS fsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record** after 2 hours 23 minutes: setup +8.0 ps and hold +4.7 ps, typical clock-pin slew at most 56.0 ps, 51.71 mW, and 854,315 um of wire with no open, short or rule violation.

The seventh routed run (runs/route-seventh.rst) took the release's netlist, placement and clock tree through commit f60877e's global route, ECO and final stages, which repair hold to 8 ps at global route, repair routed hold and slew misses in place by cell flavour without a second route, and read the final database back from its DEF (376 MB against 588 MB, so sign-off runs its timing sessions two at a time). Sign-off's full run with --record on it ended SIGNOFF PASS with 28 checks passed in 1 hour 47 minutes.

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

The test command is `make ci`. It runs the model's tests and sign-off's lock, design, bench, mutant and coverage checks beside the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and is followed by the bump-source check, the floorplan and chain checks and the early sign-off run on the stitched database. A clean clone of commit 1a96b22 with CI=true and an empty HOME passed in 19.6 minutes on this machine (15 cores), beside the release sign-off run while it ran one timing session at a time (load about 1). The flow track sets that time: synthesis took 8.5 minutes (ABC on one thread most of it), the power grid 3.0, global placement 2.0, stitching 2.0 and the other stages 0.6, and the early sign-off run 3.1, whose twelve timing sessions run at once. The function track had ended after 7.2 minutes. The machine's load moves these stages by up to a factor of two: a clean clone of the release commit 0fce8b8 took 26.7 minutes beside the busy first hour of the release run (synthesis 11.9), and one of commit d6acfd5 41.1 minutes beside the clean rebuild's placement and two other jobs (synthesis 18.1). Every stage of the flow track is the release flow's own, on whose outputs the release database rests, so none was changed; a faster synthesis (another ABC script, or synthesis by unit) would change the netlist and so the release.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | the flow to GDS, then sign-off in every mode and corner beside our own checks and netlist simulations; about 9.5 hours from an empty build folder on this machine; detailed routing peaks at 45.4 GB (runs/route-sixth.rst), so a 48 GB machine runs nothing beside it and needs swap |
| `make model-test` | the reference model's own tests |
| `make cases` | writes `tests/cases` again from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth` ... `make gds` | the flow, one stage at a time (synth, floorplan, pdn, scan, global_place, stitch, place, cts, repair, global_route, route, eco, eco_route, final, gds), each saving a database under `build/flow` and redone only when its inputs' content changes |
| `make layout-checks`, `make netlist-sims` | our own checks, on `CHECK_ODB` and `NETLIST` |
| `make handoff`, `make handoff-check` | GDS, netlist, abstract, late and early Liberty and SPEF at SS and FF, mode SDCs and the chain definition, under `build/handoff`, and their read-back against the final database (`HANDOFF_ODB`, `HANDOFF_CHAINS` and `HANDOFF_DIR` name another database and folder) |
| `make picture`, `make layout-picture` | the placed picture, and the routed one from the GDS |
