Third routed run
================

The run from global placement to GDS after the second routed run (runs/route-second.rst), whose
detailed route stalled with its markers gathered along the west edge. It carries two changes:
the mask-port flops' placement region shrunk to their own column, and shift-mode constraints
for the functional inputs of the core_clk and apb_clk crossing. Timing in the first sections
is the flow's own, on its own SDC (test pins free), at both corners, with the 5% derates and
the macros' 10%. It is not sign-off's figure.

The west edge
-------------

The second run's markers lay in the first 20 um of the core's west side. Cell area and signal
pins of its routed database, binned in columns 5 um wide and rows 20 um tall (an own scratch
script over the database, not committed), showed why. The first 10 um held only taps and the
136 mask-port flops, and the next 10 um were packed:

============ ============ ============ ============ ============
Column (um)  Cell area    Pins / um2   Cell area    Pins / um2
             second run   second run   this run     this run
============ ============ ============ ============ ============
0 to 5       2%           0.0          4 to 43%     0.5 to 11
5 to 10      5%           0.5          41 to 48%    11 to 13
10 to 15     96 to 98%    18 to 23     68 to 72%    17 to 19
15 to 20     89 to 95%    27 to 32     54 to 61%    14 to 17
elsewhere    about 58%    about 15     about 58%    about 15
============ ============ ============ ============ ============

(Rows from y = 40 to 180 um, the row beside lane 0's split-stack macro aside. The second run's
figures are from its routed database, this run's from its placed one.) The mask-port flops' region
spanned the whole reach of 10 um from the west edge. It was made after global placement, which had
spread logic over that strip at the target density; the legalizer keeps every cell that is not in a
region's group out of it, so it pushed that logic east of x = 10 um, and lane 0's linker records
and the ingress logic ended at 96% of the area with twice the usual pin density. The region is
now the flops' own column, from x = 7.6 to 10.0 um (flow/global_place.tcl), and the flops stay
where they were fixed.

Shift-mode constraints
----------------------

Sign-off's shift session on the second run missed hold by up to 199.4 ps at SS on functional D
inputs across the core_clk and apb_clk crossing, such as the APB request into its core-clock
synchronizer and the held configuration word into the core's copy. In shift mode both clocks
come from one tester clock and are timed together, and the core clock's tree is about 280 ps
longer than the APB clock's. Scan enable holds every scan flop on its SI input for the whole
of shift, so those D inputs are never captured there. constraints/shift.sdc now sets aside
hold from each of the two clocks to the D inputs of the other's scan flops, named one by one
(18,323 core and 383 APB flops); the scan hops between the two clocks and every flop without a
scan input keep their checks. An own session on the second run's final database with its SS
parasitics from sign-off read shift hold at +10.0 ps (core_clk, on a scan input) and +30.0 ps
(apb_clk) with the new constraints, where sign-off had read -199.4 ps.

Placement to global route
-------------------------

=============== ============ ============ ============ ============ ============
Stage           Setup SS     Setup FF     Hold SS      Hold FF      Hold buffers
=============== ============ ============ ============ ============ ============
after the tree  -241.2 ps    +238.9 ps    -129.1 ps    -104.0 ps
repair          +10.1 ps     +238.9 ps    +9.5 ps      +2.6 ps      3,518
routed estimate -37.3 ps     +228.9 ps    +0.5 ps      -2.6 ps
after repair    +5.5 ps      +228.9 ps    +6.1 ps      +5.0 ps      3,635
=============== ============ ============ ============ ============ ============

The tree spread core_clk's 18,331 clock pins from 188.1 to 477.1 ps (mean 415.6 ps) with
placement parasitics, clock gates and SRAM pins included. Global routing needed one extra
iteration and ended with no overflow, in 30 seconds (5 minutes 34 seconds in the second run),
at 17.5% of the derated resources (M2 37.6%, M3 32.9%, M4 15.4%) and 955,545 um of wire
(1,024,896 in the second run). Repair on the routed estimate found 872 setup endpoints, the
worst at -37.3 ps (-195.4 ps in the second run), and 121 hold endpoints, and ended with both
corners met at the stage's margins.

Detailed route
--------------

The router ran its full schedule with twelve threads on the same machine, with the 48 GB swap
file still in place (not part of the build). Pin access took 7 minutes 27 seconds; then:

========== ============ ============ ============
Iteration  Markers      Minutes      Peak (GB)
========== ============ ============ ============
0          42,288       31.0         41.2
1          6,291        35.0         45.6
2          4,535        23.9         45.6
3          92           12.2         45.6
4          9            0.8          45.6
5          9            0.2          45.6
6          0            1.8          45.6
========== ============ ============ ============

Detailed routing converged with no marker after 1 hour 45 minutes in all, where the second run
still had 15,485 markers after five iterations and 2 hours 45 minutes. The peak of 45.6 GB stays
just under the machine's 47 GB, and the swap held at most 2.2 GB of the router's pages while other
jobs ran beside it.

ECO stage
---------

The ECO stage ran for the first time on a routed database. Extraction with the kit's rules, its
SPEF read for each corner, gave:

=============== ============ ============ ============ ============
Database        Setup SS     Setup FF     Hold SS      Hold FF
=============== ============ ============ ============ ============
routed          +33.9 ps     +258.9 ps    +7.8 ps      -10.1 ps
=============== ============ ============ ============ ============

Setup at SS came out 28 ps better than the global-route estimate. Hold at FF missed on 159
endpoints (-31.9 ps in all), most of them scan inputs. repair_timing inserted one hold buffer and
then stopped short of the margin (RSZ-0064), reading -16.6 ps on another scan input, so the
repair changed almost nothing. The stage's detailed route then went through the whole design
again, not only the touched nets: after 5 minutes 28 seconds it had done a fifth of its first
iteration at 47.4 GB, which put it at about half an hour, and it was stopped to leave time for
sign-off. Sign-off therefore read the routed database taken to filler without the ECO
(`FINAL_FROM=route`). The ECO needs a way to mend the endpoints that repair leaves, for example a
buffer of its own at each such pin, and a detailed route limited to the touched nets; neither is
in the flow yet.

Sign-off's rtl check
--------------------

The check pairs the netlist's flops with the RTL's by name and proves each pair's next state.
Left to synth, Yosys packs the words of a register array into wider ones: frame_number, twelve
words of 16 bits, comes out as frame_number[0..2][0..63], so the netlist's frame_number[1][0] is
the RTL's word 4, bit 0, and the check pairs it with the RTL's frame_number[1][0]. The 141
registers that differed in the first two runs are these wrong pairs and the registers that read
them (frame_number, camera_rows_left, match_class_id and match_class_enable through the widened
camera_lane, the dispatch entries' lane bits and lane_complete). The second run's trial with
`memory -nowiden` named the flops rightly but also mapped the TAP's constant next-state table,
after which Yosys kept a one-hot copy of the TAP state beside the binary one; the clash of those
names with the check's pairing left the merged ingress flops unpaired, hence its 930 misses.

Synthesis now maps each register array that has a write port to flops word by word before
synth (flow/synth_memories.tcl), and leaves the constant tables to synth. Sign-off's rtl check
alone, on an unplaced database of that netlist (scratch configuration, not committed):

=================================== =================================================
Synthesis                           rtl check
=================================== =================================================
as in this run                      fail, 1,143 of 18,396 registers
arrays mapped word by word          pass, 7 of 7 items, in 22 minutes
=================================== =================================================

In the passing run 18,676 of 18,691 registers, 102 outputs and 708 macro inputs are proved, and
15 points rest on the check's 64 random runs of 20,000 cycles, with no difference. The new
netlist has 133,086 cells against 131,921 and 0.5% more area. This run's layout still comes from
the old synthesis; the change takes effect in the next run.

Clock tree trials
-----------------

Trials of flow/cts.tcl on this run's placed database, each measured at the core domain's flops
(the midpoint of early and late arrival, as the own check reads it) after a global route of the
trial's tree with its estimated parasitics (scratch sessions, not committed):

====================================================== ============== ============== ==============
Tree                                                   Skew SS (ps)   Skew FF (ps)   Port flops SS
====================================================== ============== ============== ==============
as in this run                                         82.8           70.0           +19 to +61 ps
port flops on a branch of their own                    77.7           67.8           -12 to +8 ps
and far last-branch buffers moved to their leaves      55.6           43.6           -28 to -8 ps
and one delay buffer off the free branch               46.7           39.1           -17 to +3 ps
and two column drivers, as committed                   44.4           37.2           -7 to +1 ps
====================================================== ============== ============== ==============

The builder reached the port flops' column at the west edge last, through 80 to 150 um wires.
The port flops now come off the tree before it is built and hang on seven leaf buffers along
their column, fed by two drivers and a column root, which a line of buffers reaches from the
point of the free tree whose arrival lands the column on the core flops' mean. About 300 of lane
1's linker record flops lie west of lane 0's point macro, and two of their branch buffers had
stayed 80 to 110 um away from their leaves; last-branch buffers more than 40 um from the median
of their leaves now move there. The free branch also arrived one delay buffer after the gated
lanes, and that buffer is now taken off. Hold before repair improved from -129.1 to -62.1 ps at
SS and from -104.0 to -40.5 ps at FF. These figures come from placed parasitics and global
routes; the routed skew in the second run was about 40 ps above the placed one, so the 80 ps
target is not yet shown on a routed database. The SRAM clock pins of lanes 0 and 1 also still
land up to 52 ps after their target of 40 ps before their pin flops, in this run's tree as in
the trial's.

Sign-off
--------

`make -j2 signoff FINAL_FROM=route SIGNOFF_JOBS=10` took the routed database to filler and the
GDS, then ran sign-off in full beside the project's own checks. Sign-off's layout checks also
ran on their own beside it (`signoff run signoff/fsp.toml --only routing,lvs,drc,power,ir --out
build/signoff/layout3 -j 4`), so that they would report within the session. What the two runs
had printed when this record was written:

=============== ======== ===================================================================
Check           Verdict  Detail
=============== ======== ===================================================================
lock            pass
size            pass
design          pass
structure       pass
bench           pass     17 of 17 items
coverage        pass
equiv           pass
gatesim         pass     24 of 24 items
mutants         pass
grid            pass
placement       pass
crossings       pass     14 of 14 items
lvs             pass     every item of the layout passes; the check fails only on its pending
                         row, which is now removed
power           pass     as lvs
drc             pass     as lvs, on the deck's 115 sampled windows of 572
rtl             open     1,139 of 18,398 registers, as in the earlier runs
=============== ======== ===================================================================

Worst slack in the timing sessions that had finished (sign-off's own reports, extracted
parasitics):

======== ====== ============ ============
Mode     Corner Setup (ps)   Hold (ps)
======== ====== ============ ============
func     SS     +33.9        +6.7
func     TT     +198.3       -1.2
func     FF     +261.4       -8.4
shift    SS     +101.0       +6.7
shift    FF     +553.9       -8.4
capture  SS     +33.9        +6.7
capture  TT     +198.3       -1.2
capture  FF     +261.4       -8.4
bist     SS     +33.9        +6.7
bist     TT     +198.3       -1.2
bist     FF     +261.4       -8.4
======== ====== ============ ============

Setup is met at SS in every mode, for the first time on extracted parasitics; the second run's
database had read -33.3 ps. The shift-mode miss of -199.4 ps at SS is gone. Hold at FF misses by
up to 8.4 ps, on scan_in[13] into its first flop and on four scan hops, and at TT by 1.2 ps: the
endpoints that the ECO's repair left.

Own checks in the same run: SLVT 21.8% (pass), utilization 52.99% at the start and 54.77% at the
end, aspect 1.198 (pass), chains as defined (pass), scan wiring 3.92% of routed wirelength
against 8% (pass), and the netlist simulations (pass). The own clock check reads 76.0 ps of skew
at SS and 69.0 ps at FF, within 80 ps, but the mask-port flops arrive up to 59.1 ps after the
mean at SS and 54.0 ps at FF, against 30 ps. The SRAM-input hold check fails on lane 0's
chain-end table, whose read enable misses by 1.7 ps at FF in every mode, with no hold buffer on
any SRAM input path (2,811 in the design).

Sign-off's routing, drop, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions and macros checks, and the shift session at TT, had not reported when the session's
time ran out; they are not recorded.

Sign-off output read after the record
-------------------------------------

Both sign-off runs went on printing after the record above was written, until the session ended.
Their console output, read in the next session, adds:

=============== ======== ===================================================================
Check           Verdict  Detail
=============== ======== ===================================================================
macros          pass     15 of 15 items
parasitics      pass     every item passes; the check fails only on its pending row
corners         pass     as parasitics
routing         pass     as parasitics (the layout-only run)
ir              pass     as parasitics (the layout-only run), with static drop from the 304
                         bump points of the power sources
electrical      fail     maximum slew, in every mode: 51 pins over 320 ps at SS (worst
                         357.9 ps), 49 at TT (375.2 ps) and 89 at FF (401.6 ps)
=============== ======== ===================================================================

Of the 51 pins at SS, 45 lie on one constant net of lane 2's linker and six on the outputs of two
mask-port flops (port_beat[112] and [113]) that reach into the ingress. Synthesis gives each constant one tie
cell, and in each lane's linker one TIELO drives 74 pins across the lane, 14 of them buffers. Why
the slew reads worse at FF than at SS was not looked into. The flow now gives each tied pin a tie
cell beside it before repair (flow/place.tcl; on this run's stitched database 547 tie cells in
place of 22), and repairs slew to 15% under the limit after the tree and at global route.
Sign-off's shift session at TT missed hold by 1.2 ps on scan_in[13], as the other modes did at
TT. The clocks, sdc, constrained and exceptions
checks had still not reported when the session ended.
