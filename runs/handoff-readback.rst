Hand-off views and their read-back
==================================

The views were written from the final database of the fifth routed run (build/flow/final.odb of
26 December, 12:29, with final.gds from its gds stage and the chain definition written at
stitching; run record Fifth routed run), with ``make handoff HANDOFF_DIR=build/exp/handoff/views``
on commit fd20cd9 with this change to flow/handoff.mk, flow/handoff_timing.tcl and the new
flow/handoff_check.tcl and flow/handoff_check.py. ``make handoff-check`` with the same folder then
read every view back as chip integration would. The layout, netlist, parasitics, constraints and
chain views passed. The Liberty models missed the 5 ps limit at every port interface at both
corners, so the check ended FAIL with 33 misses, all of them on the Liberty.

A second read-back of the same views, on commit b8d6716 with a change to flow/handoff_check.tcl and
flow/handoff_check.py, reads the model with the top's own derates on the block's cell and leaves
the three resets unjudged. Its figures are the first read-back's to the tenth of a picosecond, and
it ends FAIL with 31 misses, all of them on the Liberty.

A third read-back, with the two Liberty views written again so that their setup and hold arcs
carry the block's derates, ends FAIL with 11 misses, all of them on the clock-to-output arcs
(Derated setup and hold arcs, below).

Views
-----

``make handoff`` took 10 minutes 18 seconds with four OpenROAD sessions at a time, and the
read-back 6 minutes 39 seconds with four OpenSTA sessions at a time and KLayout (7 minutes 53
seconds the second time). The views were not rebuilt for the second read-back.

=============================== ============= ===================================================
File                            Bytes         Written by
=============================== ============= ===================================================
fsp.gds                         274,814,548   copy of the gds stage's GDS
fsp.v                           39,123,911    write_verilog, without taps and fill
fsp.lef                         56,461        write_abstract_lef -bloat_occupied_layers
fsp_ss.lib                      253,233       write_timing_model, functional mode, SS alone loaded
fsp_ff.lib                      252,659       write_timing_model, functional mode, FF alone loaded
fsp_ss.spef                     259,641,627   the flow's own extraction, in the netlist's naming
fsp_ff.spef                     259,641,627   the same at FF
constraints/fsp_func.sdc        166,108       write_sdc after constraints/func.sdc, SS
constraints/fsp_shift.sdc       1,737,423     the same for shift
constraints/fsp_capture.sdc     166,053       the same for capture
constraints/fsp_bist.sdc        152,333       the same for bist
scan_chains.json                3,250,536     copy of the stitch stage's definition
scan_chains.def                 1,643,360     the same as DEF
=============================== ============= ===================================================

What the build did before
-------------------------

As it stood, ``make handoff`` wrote the GDS, netlist and abstract and then stopped in the SS
Liberty session, after 4 minutes 45 seconds::

  [WARNING STA-1648] .../fsp_ss.spef line 8665392, instance clkbuf_2_2_0_g_lane\[0\].u_lane/lane_clk:Y not found.
  Error: handoff_timing.tcl, 96 .../fsp_ss.spef leaves 600 nets with no or partial parasitics

Synthesis leaves the flattened hierarchy's slashes bare in its names, and the clock tree builder
escapes them in the 596 buffers and 596 nets that it adds. The SPEF reader finds only one of the
two forms. The timing session now renames the tree's objects to the bare form before extracting,
as sign-off's own extraction does. The extracted file is then identical to sign-off's extraction
of this database (SS.spef of its run in build/signoff/full7), byte for byte apart from the date
line, so the hand-off keeps the flow's own extraction. It needs nothing from a sign-off run, whose folder is emptied each time.
The kit has one set of extraction rules, so the SS and FF files are identical too, as sign-off's
SS, TT and FF files are.

That file has a bar as divider, which OpenROAD needs to read its own names back. OpenSTA, reading
it against the Verilog netlist, found no name with a slash and left 134,377 drivers unannotated
and 4,808 partly annotated. The hand-off SPEF
therefore takes the slash as divider and escapes every slash inside a name, and the bar-divided
file stays under work/ for the timing sessions. Read against fsp.v, the hand-off SPEF leaves 146
drivers unannotated, none of which has a load.

write_timing_model also counted the SDC's 5 fF output load into every clock-to-output table, on
top of the load that the parent puts on the pin. The model is now written with set_load ignored,
as set_driving_cell already was. The chain DEF, which was copied only if present, is now a
required view, and each view is a make target of its own, so the four mode sessions run side by
side.

============================================ ============================ ============================
SS                                           As found                     Now
============================================ ============================ ============================
views written                                GDS, netlist, LEF            all 13
SS Liberty session                           stopped, 600 nets without    every loaded net annotated
                                             parasitics
netlist drivers without parasitics (OpenSTA) 134,377                      146, none with a load
late clock to output, Liberty against flat   -13.9 to -16.6 ps            +0.3 to +4.6 ps
early clock to output, Liberty against flat  +26.3 to +42.7 ps            +13.1 to +29.0 ps
============================================ ============================ ============================

The clock-to-output figures in the first column come from the as-found script with only the
renaming added, so that its session could finish. They are the largest difference of each
interface, as in the tables below, and the negative ones are pessimistic.

Liberty against flat timing
---------------------------

Flat timing is the netlist and SPEF views in OpenSTA, with the kit's Liberty at the corner and the
functional constraints without driving cells, as the model was written. The model is read as the
top would read it, as one instance of ``fsp`` in a wrapper with the netlist's ports, with the same
clocks, 5 fF on every output and the reset bound. The top's on-chip variation applies to the
block's cell as to any other cell, so the session puts the common constraints' derates on the
model's cell (fsp_ff/fsp at FF)::

  set_timing_derate -cell_delay -early 0.95 [get_lib_cells fsp_ss/fsp]
  set_timing_derate -cell_delay -late 1.05 [get_lib_cells fsp_ss/fsp]

The values are read from the common constraints, and the session's report lists them. The first
read-back set the same values as global derates. In both sessions every port is timed from zero at
its own clock's edge with no uncertainty. The figure for an input is its setup and hold slack, and
for an output its latest and earliest arrival, so a difference between the sessions is a
difference in the block's arcs. A positive figure below means that the Liberty is the more
optimistic. The limit is 5 ps, half the hold uncertainty.

========================= ===== ========= ========= ================= =================
SS, largest difference    Ports Setup     Hold      Late clock to out Early clock to out
========================= ===== ========= ========= ================= =================
mask                      136   +22.2     +21.9     +0.3              +15.7
polygon stream            67    +29.4     +24.2     +4.6              +26.6
APB                       88    +20.3     +12.6     +2.7              +16.1
scan and test             34    +23.4     +24.0     +0.3              +29.0
JTAG                      3     +13.2     +10.3     +3.4              +13.1
========================= ===== ========= ========= ================= =================

========================= ===== ========= ========= ================= =================
FF, largest difference    Ports Setup     Hold      Late clock to out Early clock to out
========================= ===== ========= ========= ================= =================
mask                      136   +12.5     +12.8     +0.3              +7.7
polygon stream            67    +18.2     +15.2     +6.0              +14.7
APB                       88    +11.5     +7.4      +4.2              +7.8
scan and test             34    +14.6     +14.8     +0.3              +14.8
JTAG                      3     +8.4      +6.8      +2.8              +5.5
========================= ===== ========= ========= ================= =================

The SS model report is line for line that of the first read-back, and the FF figures agree with
it to the tenth of a picosecond. OpenSTA applies a cell delay derate to the model's
clock-to-output arcs and to none of its setup and hold arcs, and the global derates had reached
the same arcs and no others.

============================== ================================ ================================
Model session                  First read-back                  Second read-back
============================== ================================ ================================
derates                        global, -early 0.95, -late 1.05  -cell_delay on the model's cell,
                                                                same values
setup, hold, clock to output   tables above                     the same to 0.1 ps
resets                         2 misses (+308.2 and +189.6 ps)  listed, not judged
check                          FAIL, 33 misses                  FAIL, 31 misses
============================== ================================ ================================

The model carries no on-chip variation. With the derates set to 1.0 in the flat session,
mask_valid's setup slack at SS is 1,382.34 ps and its hold slack -167.02 ps, which are the
Liberty's figures to the hundredth of a picosecond (1,362.36 and -186.40 ps with the derates). A
model written with late derates of 2.0 came out identical to the one without. write_timing_model
thus writes nominal delays, and an input's setup and hold both come out optimistic by 5% of the
capture clock's insertion delay plus 5% of the path from the pin (0.05 x (274.2 + 125.5) =
20.0 ps for mask_valid's setup).

No derate at the top can stand in for that. A setup or hold value of the model is the path from
the pin less the clock's insertion delay, plus the register's own check, and the two parts need
derates in opposite directions. Derating the checks as well (set_timing_derate -cell_check on the
same cell, in a scratch session at SS) moves them the wrong way, since mask_valid's setup value is
negative (-142.0 ps). Its setup slack rose from 1,382.34 to 1,388.96 ps and its hold slack from
-167.02 to -158.67 ps, so the model would be 26.6 ps optimistic in setup and 27.7 ps in hold
instead of 20.0 and 19.4 ps. The setup and hold misses at the inputs are therefore real, from
+6.8 ps (tdi hold at FF) to +29.4 ps (poly_tready setup at SS).

At the outputs the top's derates act on the model's arcs, so the late clock to output agrees
within 0.3 ps at most outputs. The largest difference, poly_tdata[43] (+6.0 ps at FF, +3.9 ps at
SS), has 29.7 ps of wire between its output buffer and the pin at FF, with a slew of 102 ps at
the pin, and the table does not put the load behind that wire as flat timing does. It misses the
limit at FF.

The early clock to output has no table of its own. write_timing_model writes one table an output
and clock edge, from the latest path, and its only options are -scene, -library_name and
-cell_name, so OpenSTA cannot write a min table. (read_liberty -min could take a separate early
model at the top, if one could be written.) With the early derate on that table, the top's hold
check at a block output sees the latest path derated by 0.95, which is 5.5 to 29.0 ps later than
the earliest arrival in flat timing. The column is judged against the same 5 ps and misses at
every interface at both corners.

The resets are bounded in the block by set_max_delay -ignore_clock_latency 1250, which no Liberty
arc can hold. Their model arcs are single setup checks against the clock with the block's clock
insertion delay folded in (-286.98 ps at core_rst_n at SS). Under the same bound at the top they
credit that delay to the reset path, by 308.2, 101.6 and 124.8 ps at core_rst_n, apb_rst_n and
trst_n at SS (189.6, 59.4 and 78.4 ps at FF), and the top can recover neither the bound nor the
path from them. The resets are asynchronous inputs that the top must treat as such (Suhail-FSP
integration notes, section Resets), so the check lists their figures and no longer judges them.
The reason is written in flow/handoff_check.py.

Until the model carries the block's variation, the top should time the block flat from fsp.v
and the SPEF, which the read-back shows annotating every loaded net, or keep the margins above at
the block's ports.

For comparison, a model written as the trap in ``signoff help closing`` describes, from the
functional constraints with their driving cells and loads left in, puts 71 ps more insertion
delay on the clock pin (396.3 against 324.9 ps), and the check reads it as 88.2 ps optimistic in
setup and 51.2 ps pessimistic in hold at the mask port (Seen to fail, below).

Derated setup and hold arcs
---------------------------

This read-back was made on the working tree on top of commit 91d2a80, with changes to
flow/handoff_timing.tcl, flow/handoff_check.tcl and flow/handoff.mk, which were not committed. The
views were copied from build/exp/handoff/views to build/exp/handoff3/views, and only the two
Liberty files were written again from the same database (build/flow/final.odb of the fifth run)::

  make -o build/exp/handoff3/views/fsp_ss.spef -o build/exp/handoff3/views/fsp_ff.spef \
    HANDOFF_DIR=build/exp/handoff3/views build/exp/handoff3/views/fsp_ss.lib build/exp/handoff3/views/fsp_ff.lib
  make handoff-check HANDOFF_DIR=build/exp/handoff3/views HANDOFF_JOBS=3

The parasitics are now a view of their own, written by a ``parasitics`` session, and the Liberty
session reads them, so ``-o`` kept the SPEF files of the first read-back. The two Liberty sessions
took 10 minutes 7 seconds side by side and the read-back 6 minutes 15 seconds.

We first checked whether write_timing_model honours set_timing_derate at all. One SS session on the
final database wrote the model twelve times, each with other derates in place. The setup and hold
slack of mask_valid in that session (functional constraints, so 815 ps of input delay) shows that
each derate was in force while the model was written.

============================================================ ============== ============== ==========
Derates in the session                                       Setup slack    Hold slack     Model
============================================================ ============== ============== ==========
none (unset_timing_derate)                                   244.80         96.57          reference
common constraints                                           210.19         63.51          identical
common, then -late 2.0                                       -186.92        -204.02        identical
common, then -cell_delay -late 2.0                           -139.09        -172.84        identical
common, then -cell_check -late 2.0                           193.86         63.51          identical
common, then -net_delay -late 2.0                            162.36         32.33          identical
common, then -data -late 2.0                                 91.00          63.51          identical
common, then -clock -early 0.5                               86.83          -59.61         identical
common, then -clock -late 2.0                                -67.73         -204.02        identical
common, then -cell_delay -late 2.0 on every library cell     -139.09        -172.84        identical
common, then -cell_delay -late 2.0 on every instance         -139.09        -172.84        identical
-late 2.0, -cell_check -late 2.0, -clock -early 0.5 first    193.86         63.51          identical
============================================================ ============== ============== ==========

Every model was byte for byte the same file, and the same as the fsp_ss.lib of the first
read-back, so no table changed at all. The slack was the same after each write as before it.
In the last row the common constraints' global derates replaced the -late 2.0 and -clock -early 0.5,
and only the -cell_check derate was left. write_timing_model sets every timing derate aside while
it works, whether global, on library cells, on instances or on nets, so no form of
set_timing_derate reaches the model.

The derates can still reach the model through the delays themselves. The Liberty session writes
the model once as before, then writes the session's delays as SDF and reads them back with each
minimum multiplied by its early derate and each maximum by its late one, and writes the model
again with all derates unset. The values are read from the common constraints (0.95 and 1.05, and
0.90 and 1.10 on the SRAM macros' cell delays). Timing checks are left out of the SDF, so the
timer computes them from the library, underated as in the common constraints. Three things had
to be handled before the annotation was complete:

- The database keeps the slashes of the flattened names bare, and write_sdf escapes them.
  read_sdf then found none of those instances, and with the slashes made bare in the SDF it found
  the instances but not the pins of the renamed tree buffers. With the slashes escaped in the
  database as well every name was found, so the instances are renamed to that form for the round
  trip.
- read_sdf matches the kit's bare conditions (COND ~B) and misses those in parentheses, such as
  the OA211's, giving those arcs the unconditional entry's value. In a test netlist of one OA211
  this moved the earliest arrival through B from 26.1 to 31.0 ps. The unconditional entry now
  takes the earliest minimum and the latest maximum of every arc between the same pins.
- The session stops unless every delay and wire arc is annotated (930,232 of 930,598 at SS, the
  other 366 being the non-sequential checks between the set and reset pins of flops that have
  both) and unless the worst setup and hold slack of the annotated session equals that of the
  derated one. Both were equal to the hundredth of a picosecond (24.84 and 18.80 ps at SS, 293.50
  and 1.94 ps at FF).

The hand-off Liberty takes its setup and hold arcs (410 a corner) from the derated model and every
other group from the nominal one, and its comment line says so. The top derates the block's cell
as any other, and a cell delay derate on the model's cell reaches its clock-to-output arcs and none
of its checks. With the clock-to-output arcs nominal, the top's derate counts once on them, and the
read-back still puts the common constraints' derates on the model's cell as before. A top that
leaves the block's cell underated would see the clock-to-output arcs without variation.

We did not shift any table by the read-back's differences. The model's arcs come from
write_timing_model on the annotated database in OpenROAD, and the read-back's figures from
OpenSTA with set_timing_derate on the netlist and the hand-off SPEF. In the table below each
cell gives the second read-back's figure and then this one's.

======================== ================== ================== ================== ==================
Largest difference, ps   Setup              Hold               Late clock to out  Early clock to out
======================== ================== ================== ================== ==================
SS mask                  +22.2, +0.0        +21.9, -0.0        +0.3, +0.3         +15.7, +15.7
SS polygon stream        +29.4, +0.0        +24.2, -0.0        +4.6, +4.6         +26.6, +26.6
SS APB                   +20.3, +0.0        +12.6, -0.0        +2.7, +2.7         +16.1, +16.1
SS scan and test         +23.4, -0.0        +24.0, -0.0        +0.3, +0.3         +29.0, +29.0
SS JTAG                  +13.2, +0.0        +10.3, -0.0        +3.4, +3.4         +13.1, +13.1
FF mask                  +12.5, +0.0        +12.8, -0.0        +0.3, +0.3         +7.7, +7.7
FF polygon stream        +18.2, -0.0        +15.2, +0.0        +6.0, +6.0         +14.7, +14.7
FF APB                   +11.5, -0.0        +7.4, +0.0         +4.2, +4.2         +7.8, +7.8
FF scan and test         +14.6, -0.0        +14.8, -0.0        +0.3, +0.3         +14.8, +14.8
FF JTAG                  +8.4, -0.0         +6.8, +0.0         +2.8, +2.8         +5.5, +5.5
======================== ================== ================== ================== ==================

The setup and hold arcs now agree with flat timing to 0.05 ps at every port. The resets, which
are listed and not judged, moved from 308.2, 101.6 and 124.8 ps at core_rst_n, apb_rst_n and
trst_n at SS to 292.7, 96.3 and 112.1 ps (179.9, 56.1 and 70.9 ps at FF). The 11 misses that are
left are real. Ten are the early clock to output at every interface, since the model's single
table comes from the latest path, and one is the late clock to output of poly_tdata[43] at FF,
from the wire behind its output buffer. Neither depends on the derates, and the check keeps
failing on them. Until write_timing_model can write an early table, the top should take hold at
the block's outputs from flat timing.

The round trip was also run on small netlists of a few cells in OpenSTA and OpenROAD. With one
IOPATH entry removed from the SDF, the session stopped::

  Error: harness4_bad.tcl, 38 1 delay arcs are not annotated from the derated SDF

Not checked in this read-back: the GDS, netlist, abstract, SPEF, constraints and chain views were
not written again, only read back, and ``make handoff`` was not run from an empty folder with the
split parasitics target. The Liberty session holds the annotated timing to the derated timing by
the worst setup and hold slack of the whole block only, and the read-back by every port.

LEF against GDS
---------------

KLayout read the GDS, and the abstract was held to its outline, to its pin shapes and labels on
the PIN and LABEL layers of the platform's layer map, and to every metal shape of M1 to M9,
flattened.

============================ ================================================================
Item                         Result
============================ ================================================================
size                         259.632 x 216.810 um in both, the GDS outline at (0, 0), 0 nm apart
pins                         336 in each, 203 shapes on M4, 131 on M5, 83 on M9 (VDD, VSS),
                             each on its labelled GDS shape, largest position difference 0 nm
obstructions M1 to M9        one rectangle a layer, from (0, 0) to (259.632, 215.789), with
                             0 um2 of GDS metal outside the obstruction and pins of its layer
============================ ================================================================

The obstructions stop at y = 215.789 um, the highest metal in the GDS (M3), so the top 1.021 um
of the block is open on every layer. The six implant layers of the obstruction (LVTN to SLVTP)
have no entry in the layer map and were not compared.

Constraints on the netlist
--------------------------

Each mode's SDC was read in OpenSTA on fsp.v with the kit's SS Liberty and the macros' views,
with every warning while it was read counted, and check_setup listed the unconstrained
endpoints.

======= ============= ========================
Mode    SDC warnings  Unconstrained endpoints
======= ============= ========================
func    0             0
shift   0             0
capture 0             0
bist    0             0
======= ============= ========================

The sequential libraries are read from a copy without the ICG's condition on its falling arc, as
sign-off and our clock checks read them. With the kit's files as they are, OpenSTA leaves every
register behind the lane clock gates unclocked in shift and bist mode, and check_setup lists
26,550 unconstrained endpoints in each. Chip integration needs the same change to its copy.

The chain definition
--------------------

The JSON and the DEF both hold 16 chains in the same order, 1,167 to 1,171 cells a chain with
the five lockup latches, and all 18,685 cells are instances of fsp.v.

Seen to fail
------------

A copy of the views under build/exp/handoff/bad had one fault of each kind: the FF Liberty
removed, the SS Liberty written with driving cells and loads left in, poly_tdata[0] moved up by
one M4 track in the LEF and its M9 obstruction removed, the output delays of poly_tdata[10] to
[19] deleted from the func SDC and its BIST select pin misspelt, and one chain cell in the DEF
renamed. ``make handoff-check HANDOFF_DIR=build/exp/handoff/bad`` ended with exit status 2::

  miss: view fsp_ff.lib is missing or empty
  miss: SS mask: the Liberty's setup is +88.2 ps off the flat timing at mask_labels[60], beyond 5.0 ps
  timing FF: cannot run: build/exp/handoff/bad/check/model_FF.txt is missing, so its session failed or did not run (log beside it)
  miss: pin poly_tdata[0] on M4 at (259.44, 13.152, 259.632, 13.176) is 48.0 nm from its GDS shape
  miss: M9 holds shapes in the GDS and has no obstruction in the LEF
  miss: func: the SDC gives 1 warnings on the netlist, first STA-363 pin 'u_bist/u_active_buff/Y' not found.
  miss: func: 10 unconstrained endpoints, first ['poly_tdata[10]', 'poly_tdata[11]', 'poly_tdata[12]']
  miss: chain 0: 1 cells absent from the netlist, first g_lane[0].u_lane/u_linker/u_records/chain_left[24][9]$_DFFE_PP_
  FAIL handoff: a part of the check could not run, and 27 misses

A report that a session leaves unfinished or with a line that the script does not know also
fails the check, as a missing one does. For the second read-back, a copy of its reports under
build/exp/handoff2/bad had the late derate line removed from the SS model report, and
flow/handoff_check.py on that copy ended with exit status 2::

  timing SS: cannot run: the SS model report gives derates ['early'], not early and late
  FAIL handoff: a part of the check could not run, and 16 misses

Not checked
-----------

- No TT views were written, and sign-off's TT timing has no view to compare with.
- The Liberty's input constraints are scalar, so the top sees no effect of its driver's slew on
  them. Only the functional mode has a Liberty model.
- The SDC sessions count the warnings that OpenSTA's Tcl commands give while the SDC is read.
  A warning raised inside the timer's C++ code is printed but not counted.
- The GDS also holds the placement blockages (layer 31/0) and the mask-port region (32/0) from
  the DEF, and six of the nine blockages, the macro halos at the north edge, reach 0.9 um beyond
  the outline's top edge. Neither is a layer of the kit, and the check leaves them out of the
  outline comparison.

Early clock-to-output models
----------------------------

This read-back was made on commit 190e03b with the change to flow/handoff_timing.tcl,
flow/handoff.mk, flow/handoff_check.tcl and flow/handoff_check.py that this section describes,
before it was committed. The views were written from the final database of the sixth routed run
(final.odb of 27 December, 16:29, with final.gds and the chain definition beside it; run record
Sixth routed run), from an empty folder::

  make handoff HANDOFF_ODB=$SIXTH/flow/final.odb HANDOFF_CHAINS=$SIXTH/flow/scan_chains \
    HANDOFF_DIR=build/exp/handoff4/views HANDOFF_JOBS=3
  make handoff-check HANDOFF_ODB=$SIXTH/flow/final.odb HANDOFF_CHAINS=$SIXTH/flow/scan_chains \
    HANDOFF_DIR=build/exp/handoff4/views HANDOFF_JOBS=3

where $SIXTH is the sixth run's build folder.

``make handoff`` took 12 minutes 0 seconds with three sessions at a time, and the read-back 4
minutes 12 seconds. The figures before the change come from the views that ``make handoff`` of
commit 190e03b wrote from the same database (build/handoff-rel). Their read-back ended FAIL with
10 misses, all of them the early clock to output. poly_tdata[43] no longer misses on this
database (see below).

Each corner now has two models. The late one, fsp_ss.lib or fsp_ff.lib, is the model of the
sections above, and the top reads it with ``read_liberty -max``. The early one, fsp_ss_min.lib or
fsp_ff_min.lib, is read beside it with ``read_liberty -min``. It is the late model with the library
name, the comment line and the 118 clock-to-output groups changed, so its setup, hold and clock
tree arcs are the late model's.

What OpenSTA does with two models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried the pairing first on a block of two flops, a clock buffer, seven buffers and an AND gate,
with its model written by write_timing_model in OpenSTA and read in a wrapper at the top. The early
model had its clock-to-output tables from a round trip at the minimum delays, and 100 ps added to
its hold values and 200 ps to its setup values, so that each library's arcs could be told apart.
Figures are in ps, at q (one flop and two buffers to the pin) and at the input d.

=========================================================== ======== ======== ========== ==========
Top session                                                 q early  q late   d hold     d setup
                                                                              slack      slack
=========================================================== ======== ======== ========== ==========
late model alone                                            173.35   178.99   -40.60     1,006.29
late -max, early -min                                       165.59   178.99   -139.69    1,006.29
the same, early model read first                            165.59   178.99   -139.69    1,006.29
early model's cell renamed                                  173.35   178.99   -40.60     1,006.29
-cell_delay -early 0.5, -late 2.0 on the linked cell        82.79    357.99   -139.69    1,006.29
the same on the instance                                    82.79    357.99   -139.69    1,006.29
the same on the early library's cell                        165.59   178.99   -139.69    1,006.29
-cell_check -early 0.5 on the linked cell                   165.59   178.99   -69.85     1,006.29
=========================================================== ======== ======== ========== ==========

The -min library gives the early clock to output and the hold checks, and the -max library the
late clock to output and the setup checks. OpenSTA pairs the two by the cell's name alone. With the
cell renamed it used the late model on both sides and said nothing, and a second library of the
same name gave only Warning 1140 (library already exists). The instance is linked to the cell of
the library read first (the late model in the derate rows), and a derate on that cell or on the
instance reaches both models, the
early derate the early model's tables and the late one the late model's. A derate on the early
library's own cell reaches nothing. Both models' cell is therefore ``fsp``, and the libraries are
fsp_ss and fsp_ss_min (fsp_ff and fsp_ff_min at FF).

How the early model is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty session already wrote the session's delays as SDF and read them back derated for the
setup and hold arcs. It now writes a second copy beside the derated one in the same pass, in which
every delay is its nominal minimum, the unconditional entries taking the earliest of their
conditional ones as in the derated copy. After the derated model it reads that copy, whose entries
are the same and so replace every derated delay, and writes the early model. write_timing_model
takes the latest path to each output again, but it is made of early delays now.

The tables hold the nominal minimum, not the derated one. The top's early derate reaches them as
the late derate reaches the late model's tables, so a derated minimum would have counted the 0.95
twice (0.9025). From flat timing's earliest arrivals (181 to 539 ps at SS, tdo aside), that would
have put the tables 9 to 27 ps early at SS and 5 to 17 ps early at FF. These two figures are
computed, and no model was written that way. The setup and hold arcs carry the block's derates in
both models, and no cell delay derate at the top reaches them. Each variation is thus counted once:

====================================== =============================== ===============================
Arc                                    Late model (-max)               Early model (-min)
====================================== =============================== ===============================
clock to output                        nominal latest path, top's      nominal earliest path, top's
                                       late derate 1.05 on it          early derate 0.95 on it
setup and hold                         block's derates, none at top    the same arcs
clock tree                             nominal                         the same arcs
====================================== =============================== ===============================

The latest path under the early annotation is the earliest path only where one path reaches the
output, so the session holds them against each other at every output and edge and stops if they
differ by more than 0.5 ps. On this database they agree at all 236 output edges to 0.01 ps at both
corners, since every output is driven from one flop through buffers::

  handoff: 236 output edges, latest arrival under the early annotation at most 0.00 ps from the earliest nominal one (poly_tdata[44] rise)
  handoff: 410 setup and hold arcs taken from the derated model
  handoff: 118 clock-to-output arcs taken from the early model

The read-back reads both models, reports each library's name, puts the common constraints' derates
on the cell that the wrapper's instance is linked to, and judges the early clock to output, now
from the early model, at the same 5 ps. Every other comparison is as before.

======================== ================== ================== ================== ==================
Largest difference, ps   Setup              Hold               Late clock to out  Early clock to out
======================== ================== ================== ================== ==================
SS mask                  -0.0, -0.0         -0.0, -0.0         +0.3, +0.3         +16.7, -0.2
SS polygon stream        +0.0, +0.0         -0.0, -0.0         +2.2, +2.2         +21.0, -1.7
SS APB                   -0.0, -0.0         -0.0, -0.0         +1.0, +1.0         +16.3, -0.8
SS scan and test         +0.0, +0.0         -0.0, -0.0         +0.3, +0.3         +32.5, -0.3
SS JTAG                  +0.0, +0.0         -0.0, -0.0         +0.4, +0.4         +15.1, -0.3
FF mask                  +0.0, +0.0         -0.0, -0.0         +0.3, +0.3         +8.6, -0.3
FF polygon stream        -0.0, -0.0         +0.0, +0.0         +2.1, +2.1         +10.5, -1.9
FF APB                   -0.0, -0.0         -0.0, -0.0         +0.9, +0.9         +7.5, -0.8
FF scan and test         +0.0, +0.0         -0.0, -0.0         +0.3, +0.3         +15.8, -0.3
FF JTAG                  +0.0, +0.0         -0.0, -0.0         +0.3, +0.3         +7.3, -0.3
======================== ================== ================== ================== ==================

Each cell gives the figure of commit 190e03b's views and then this one's. The check now ends PASS
with no miss. The late model is the one of commit 190e03b but for its comment line, so only the
early column moved. The early tables are now at most 1.9 ps early (pessimistic) at every port.
The resets, listed and not judged, are unchanged (279.1, 92.2 and 102.4 ps at core_rst_n, apb_rst_n
and trst_n at SS, 168.7, 54.4 and 67.4 ps at FF).

The wire behind an output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

write_timing_model builds each clock-to-output table from the output's driving cell. It takes the
arrival at the pin with the block's own load, adds the driver's library delay at the table's load
and takes off its delay at the net's own capacitance, both at zero input slew, and puts the net's
capacitance on the model's pin. The net is thus treated as a lumped capacitance at the driver, and
the resistance of the wire between the driver and the pin, through which the top's load is
charged, is not in the table. On the small block, with 2.1 kohm and 6 fF between the last buffer
and q at FF, the model gave 94.86 ps at 5 fF and flat timing 99.16 ps, with 35 ps of slew at the pin
against 59 ps.

In the fifth run's database poly_tdata[43] had 29.7 ps of wire behind its buffer, hence the +6.0 ps
at FF. In the sixth run's its net has 94 ohm and 0.15 fF, and its clock to output agrees within
0.3 ps on both sides. The largest difference is now at poly_tdata[32] (1,272 ohm, 3.77 fF), +2.2 ps
late at SS and -1.9 ps early at FF.

A sound change would characterize each table from the block's own timing with each load of the
table's axis on the pin, instead of from the driver's table. We did not make it, since no output
misses on this database. Note that in this OpenSTA a set_load on a port after the first timing
update is not applied to the port's parasitic network: on the small block the arrival stayed at its
unloaded 88.12 ps for 1.44 and 5 fF, and sta::delays_invalid did not change that. Reading the SPEF
again after each set_load gave the figures of a fresh session (91.38, 99.16 and 109.91 ps at 1.44,
5 and 10 fF), so such a characterization must do the same. The flat sessions of the read-back set
their loads before the first update and are not affected.

Seen to fail
~~~~~~~~~~~~

A copy of the views under build/exp/handoff4/bad had the SS late model copied in place of
fsp_ss_min.lib, and the cell in fsp_ff_min.lib renamed to fsp_early.
``make handoff-check HANDOFF_DIR=build/exp/handoff4/bad HANDOFF_JOBS=3`` ended with exit status 2::

  miss: SS: the min library is fsp_ss, not fsp_ss_min
  miss: SS mask: the Liberty's early clock to output is +16.7 ps off the flat timing at mask_ready, beyond 5.0 ps
  miss: SS scan: the Liberty's early clock to output is +32.5 ps off the flat timing at scan_out[3], beyond 5.0 ps
  timing FF: cannot run: build/exp/handoff4/bad/check/model_FF.txt is missing, so its session failed or did not run (log beside it)
  FAIL handoff: a part of the check could not run, and 6 misses

The FF session stopped with ``fsp_ff_min.lib holds no cell fsp, and OpenSTA pairs the two views by
the cell's name``. With the late model in its place, the early column gives the figures of commit
190e03b's views to the tenth of a picosecond.

Not checked in this read-back: the pairing was tried in OpenSTA alone, and another timer's rules
for a -min library were not. The session's check of the early path holds only where every output
is driven by one path, and it stops the build otherwise. The clock tree groups
(min_clock_tree_path, max_clock_tree_path) of the early model are the late model's, and no check
reads them. No TT model was written.
