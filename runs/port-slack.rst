Port slack by interface
=======================

The common constraints budget every data port from the mean clock arrival at the registers: 815 ps
on the mask inputs and mask_ready, 560 ps on the polygon outputs, 500 ps on poly_tready, and 40% of
the clock's period on the APB, scan and JTAG pins. Sign-off times all of them, but its reports give
the worst paths of each clock group, so the README could only say that the ports were no worse than
the worst path. This record gives the worst setup and hold slack of each interface at SS and FF in
every mode. It was measured on the fifth run's final database (build/flow/final.odb) with the
parasitics that the sign-off run behind the SIGNOFF PASS (fifth routed run's record, section
Sign-off verdict) extracted from it, one extraction written as SS.spef and FF.spef.

How it was measured
-------------------

tests/port_slack.tcl is one OpenROAD session for one corner and one mode::

  CHECK_ODB=build/flow/final.odb CHECK_SPEF=build/signoff/full7/parasitics/SS.spef \
    CHECK_CORNER=SS CHECK_MODE=func openroad -no_init -no_splash -threads 1 -exit tests/port_slack.tcl

It loads the kit through tests/timing_session.tcl, as the clock and SRAM-input hold checks do (the
sequential libraries without the clock gate's arc condition, the SRAM views with the 10% derate of
the common SDC), and reads the mode's SDC strictly, so that a query that matches nothing fails the
session. As in sign-off's own session, recovery, removal and gated-clock checks are then turned on
and the SPEF is read a second time after the SDC. Each port is classed as a clock, held by case
analysis, left open, or data. The pin slack of a data port says whether any check is reached
through it, and one path search per bus gives the worst path with its far end and clocks. The two
must agree to 0.1 ps.

tests/port_slack.py runs the eight sessions, four at a time, and prints the table below::

  python3 tests/port_slack.py --cross-check func,capture,bist

It fails when a session fails or runs past an hour, when a line that it reads does not parse, when
an interface has no port or is not timed (the resets' hold aside, which the SDC sets false), or
when its figures differ from sign-off's by more than 0.1 ps. A negative port slack is a miss. The
run above used ``--jobs 3`` beside other jobs and took 30 minutes, about 7 minutes a session. It
ended with::

  sign-off's worst slacks and output-port slacks agree within 0.003 ps in func, capture, bist; not compared: shift
  PASS port slack: every interface timed and met in 4 modes at SS and FF

After that run only comments and the driver's summary lines changed. The final files were run
again in func alone (``--modes func``) and gave the same figures, the same agreement with
sign-off and a pass.

Agreement with sign-off
-----------------------

In func, capture and bist, at both corners, the worst setup and hold over all endpoints and the
slack of all 118 output ports match sign-off's own per-session figures within 0.003 ps, and no
input port has more slack than sign-off gives any endpoint whose worst path starts at it. The worst
setup in func at SS is +24.84 ps in our session and 0.024842 ns in sign-off's, so the two agree
well within 0.1 ps.

Shift mode was not compared, because its constraints changed after that sign-off run. Commit
98cc11f times tck on the 10 ns tester clock in shift, where sign-off had tck at 20 ns, and the
figures below use the constraints of that commit. The first run of the driver read the new SDC in
its shift sessions and failed on the difference::

  SS shift tdo setup 710.231873 ps, sign-off +1710.23 ps
  FAIL port slack: cannot run: 4 faults in the sessions or against sign-off

The driver now compares the clock periods first, so such a run names the changed clock.

Seen to fail
------------

Besides the shift run above, the driver was run on two bad inputs, and both times it stopped with
exit status 2. Without parasitics (``--parasitics build/exp/ports/none --modes func``) each session
stopped at once::

  FAIL port slack: cannot run: SS func failed (1), see build/exp/ports/bad_spef/SS_func.log:
    Error: port_slack.tcl, 5 no parasitics: CHECK_SPEF must name the corner's extracted SPEF; ...

A copy of the func SDC with one more line, an input delay on a port that the block does not have
(mask_stall), was given as the mode (``--modes ../build/exp/ports/bad_func``, since the session
reads constraints/MODE.sdc). OpenSTA only warns there, and the strict read turned the warning into
a failure::

  Error: port_slack.tcl, 29 constraints/../build/exp/ports/bad_func.sdc: 1 warnings:
    STA-366 port 'mask_stall' not found.

Results
-------

Slack in ps. The worst setup pin is given at SS and the worst hold pin at FF. Modes with the same
figures share a row: apart from the resets, func, capture and bist are the same, and shift differs
only in its 10 ns clocks.

============== =================== ========= ========= ========== ========== =====================================
Interface      Modes               Setup SS  Setup FF  Hold SS    Hold FF    Worst pins (setup, hold)
============== =================== ========= ========= ========== ========== =====================================
mask inputs    func, capture, bist +173.4    +288.0    +41.4      +11.4      mask_labels[109], mask_labels[110]
mask inputs    shift               +8,923.4  +9,038.0  +41.4      +11.4      mask_labels[109], mask_labels[110]
mask_ready     func, capture, bist +235.5    +323.6    +142.8     +64.8      mask_ready
mask_ready     shift               +8,985.5  +9,073.6  +142.8     +64.8      mask_ready
poly outputs   func, capture, bist +312.8    +455.5    +184.6     +94.6      poly_tdata[62], poly_tdata[2]
poly outputs   shift               +9,062.8  +9,205.5  +184.6     +94.6      poly_tdata[62], poly_tdata[2]
poly_tready    func, capture, bist +363.1    +512.1    +90.4      +45.3      poly_tready
poly_tready    shift               +9,113.1  +9,262.1  +90.4      +45.3      poly_tready
APB inputs     func, capture, bist +2,578.6  +2,752.9  +39.7      +12.1      apb_paddr[11], apb_psel
APB inputs     shift               +5,578.6  +5,752.9  +39.7      +12.1      apb_paddr[11], apb_psel
APB outputs    func, capture, bist +2,739.5  +2,858.2  +94.0      +42.1      apb_prdata[30], apb_prdata[8]
APB outputs    shift               +5,739.5  +5,858.2  +94.0      +42.1      apb_prdata[30], apb_prdata[8]
scan_en        all four            held      held      held       held       case analysis in every mode
test_mode      all four            held      held      held       held       case analysis in every mode
scan_in        func, capture, bist +444.0    +553.0    +18.3      +11.6      scan_in[14], scan_in[3]
scan_in        shift               +5,694.0  +5,803.0  +18.3      +11.6      scan_in[14], scan_in[3]
scan_out       func, capture, bist +405.1    +543.6    +131.8     +62.1      scan_out[12], scan_out[3]
scan_out       shift               +5,655.1  +5,793.6  +131.8     +62.1      scan_out[12], scan_out[3]
tms, tdi       func, capture, bist +11,721.0 +11,837.6 +36.0      +14.7      tms, tdi
tms, tdi       shift               +5,721.0  +5,837.6  +36.0      +14.7      tms, tdi
tdo            func, capture, bist +1,710.2  +1,846.8  +10,196.9  +10,096.6  tdo
tdo            shift               +710.2    +846.8    +5,196.9   +5,096.6   tdo
trst_n         all four            +903.8    +1,060.5  false path false path trst_n
core_rst_n     func, bist          +841.1    +1,015.1  false path false path core_rst_n
core_rst_n     shift, capture      +134.8    +596.3    false path false path core_rst_n
apb_rst_n      func, bist          +1,096.6  +1,163.4  false path false path apb_rst_n
apb_rst_n      shift, capture      +689.5    +950.2    false path false path apb_rst_n
============== =================== ========= ========= ========== ========== =====================================

Every interface meets its budget in every mode at both corners. The tightest setup at SS is the
mask port's, +173.4 ps from mask_labels[109] to u_ingress/port_beat[115], so the input buffer, the
wire and the flop's setup take about 230 ps of the 405 ps that the plan leaves them. The tightest
port hold is also the mask port's, +11.4 ps at FF from mask_labels[110] to port_beat[116]. The
design's worst hold at SS in every mode, +18.3 ps, is a port path: scan_in[9] to the SI pin of lane
2's dispatch_q[39].

Five APB inputs reach no cell: apb_paddr[1:0], since the registers are word addressed, and
apb_pprot[2:0], which the interface ignores. OpenSTA gives such a port a slack against a required
time of zero (-4,117.3 ps setup at SS in shift), so the session lists them as open instead. The
resets are bounded by the common SDC's 1.25 ns maximum delay, and their hold checks are false. In
func and bist core_rst_n and apb_rst_n end at their synchronizers. In shift and capture test mode
passes them straight to the synchronous reset logic, which gives the tighter figures there.

Shift mode's worst setup
------------------------

The fifth routed run's record gives +134.8 ps as shift mode's worst setup at SS. Sign-off's shift
report and our shift session (with the present constraints) give the same path, in the path delay
group, not in a clock group::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: g_lane[0].u_lane/u_linker/u_records/chain_alias[39][5]$_SDFFCE_PN1P_
  Path Group: path delay

   382.9299 ^ g_lane[0].u_lane/u_linker/u_records/chain_contour[15][3]$_DFFE_PP_/CLK
   382.9299 v input external delay
  1099.8239 v g_lane[0].u_lane/u_linker/u_records/chain_alias[39][5]$_SDFFCE_PN1P_/D (SDFHx1_ASAP7_75t_L)
  1250.0000   max_delay
  -15.3645    library setup time
   134.8117   slack (MET)

The path starts at the reference flop's clock arrival, 382.9 ps, which sets the input delay. Of
the 716.9 ps after it, the input buffer takes 25.7 ps, the test-mode reset bypass in
u_core_reset_sync (NAND2 and OA21) 49.6 ps, a BUFx16f 32.4 ps, lane 0's reset gating (NOR2 and
INV) 100.0 ps, two BUFx16f across the lane 121.4 ps, the linker record table's select decode (NOR2,
NAND2, BUF) 185.8 ps, and the OR3, NOR2, OR3 and OA21 ahead of the D pin 201.9 ps. The bound is the common
SDC's ``set_max_delay 1250 -ignore_clock_latency`` from the reset inputs, one functional core
period, which applies in every mode.

So the figure is right, but "on a 10 ns clock" is not. The path is bound by 1.25 ns, and the
shift clock's period plays no part in it. Nor does the path matter in shift. Test mode makes core_rst_n the core reset directly,
but scan enable holds every scan flop on SI for the whole of shift, so this D input is never
captured there. It is a capture-mode path, and capture times it against the same bound with the
same +134.8 ps (sign-off's capture report and our capture session). There the bound is the right
size but pessimistic. The reference pin adds the launch side's clock latency (382.9 ps, at the flop
nearest the mean arrival) to the input, while -ignore_clock_latency drops the capture flop's own latency, which is
of the same size, so the reset has about one clock latency more than the check allows.

Among the paths that the shift clocks do bound, with the present constraints, the worst are::

  tck       +710.2 ps   u_tap/tdo (falling edge of tck) to tdo, 4 ns output delay
  apb_clk  +4532.1 ps   scan_lockup_12_2 (core_clk lockup latch) to u_apb_regs/status_copy[82]/SI
  core_clk +4882.5 ps   lane 2 u_measure/slice[28] to scan_lockup_12_2

Both of the first two are half-cycle paths and are timed as such. The TAP changes tdo on the
falling edge of tck, so on the 10 ns clock tdo leaves 5 ns after the rising edge against a 4 ns
output delay. The lockup latch is transparent from the falling edge of core_clk, 5 ns, and the
apb_clk flop after it captures at 10 ns. In sign-off's run, with tck at 20 ns, tdo had +1,710.2 ps
and the other two were as above.

Not checked
-----------

The TT corner was not run. Shift mode's figures have no sign-off run to compare with until
sign-off runs again on the present constraints. The reading of the reset bound's pessimism rests on
the report's arithmetic, and no session timed the reset as a clocked input to measure it.
