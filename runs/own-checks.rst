Own layout checks, first runs
=============================

Six scripts in tests/ measure the targets that sign-off does not judge, and ``make layout-checks`` (tests/checks.mk) runs them on ``CHECK_ODB``, by default build/flow/final.odb, writing their figures to build/checks/. No routed database existed yet, so they ran on the stitched database (stitch.odb of 05:30), on a copy of the clock tree database of 05:55 (cts.odb, placement parasitics, before timing repair), and the wiring check on a small routed scratch design. Every one was seen to fail, and the three that do not need a clock tree or routing also passed.

===================== ========================= ================================================================ =======
Script                Database                  Figures                                                          Result
===================== ========================= ================================================================ =======
check_slvt.py         stitch.odb                132,223 cells: LVT 17.6%, RVT 59.7%, SLVT 22.7%                  PASS
check_utilization.py  scan.odb, stitch.odb      starting 52.99%, then 53.04%, aspect 1.198                       PASS
check_chains.py       stitch.odb, cts.odb       16 chains of 1,169 to 1,170 flops, 6 lockups, as defined         PASS
check_clocks.py       cts.odb                   SS skew 176.2 ps, port flop +104.1 ps, macros -36.4 to +61.2 ps  FAIL
check_macro_hold.py   cts.odb                   FF worst -71.1 ps at a chain-end table input, no hold buffers    FAIL
check_scan_wiring.py  routed scratch design     3.86% scan only and branches, 19.50% with shared nets whole      PASS
===================== ========================= ================================================================ =======

SLVT counts every standard cell with tie cells and the clock tree, and leaves out the 9 macros, 8,155 well taps and all fill and decap. Starting utilization is taken on scan.odb, because the floorplan is sized for scan flops and floorplan.odb still holds the plain ones (50.51% there).

Clock gates in shift and BIST modes
-----------------------------------

The first clock run found 15,820 of the 18,334 core_clk clock pins without an arrival in shift and BIST modes, every register behind a lane clock gate and all the macros. OpenSTA reported the gate's default arc disabled::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 20668.94:26072.82

The ICG's falling arc carries the condition ENA + !ENA*SE. Case analysis holds SE at 1 in shift mode (scan_en) and ENA at 1 in BIST mode (the BIST select), which makes that condition constant, so OpenSTA turns off the unconditional arc and only falling edges pass. The timing session now reads the sequential libraries from a copy under build/checks/liberty/ without that condition. After the change all 18,325 flops have an arrival in every mode. The flow's own placement timing reports in shift and BIST modes have the same hole, since they read the kit's files as they are.

Clock tree before repair
------------------------

Arrivals are the midpoint of the early and late rise arrival, so the 5% derates cancel. All four modes give the same figures.

====== ========= ========= ====================== ================= ========
Corner Skew      Mean      Port flops off mean    Macro clock pins  Lockups
====== ========= ========= ====================== ================= ========
SS     176.2 ps  453.2 ps  +104.1 ps, 111 of 136  -36.4 to +61.2    -0.2 ps
FF     143.3 ps  291.7 ps  +97.6 ps, 111 of 136   -23.2 to +46.0    +2.5 ps
====== ========= ========= ====================== ================= ========

The mask-port flops arrive about 100 ps after the mean, where 30 ps is allowed, and the macros are not yet the intended 40 ps early. The widest pair at SS::

  SS func skew 176.2 ps (u_tap/u_start_sync/first_stage$_SDFF_PP0_/CLK to
    g_lane\[1\].u_lane/u_linker/u_records/chain_alias\[19\]\[5\]$_SDFFCE_PN0P_/CLK)
  SS func 111 port flops beyond 30 ps, u_ingress/port_beat\[115\]$_DFF_P_ at +104.1 ps
  FAIL clocks: 16 misses of skew under 80 ps and port flops within 30 ps

Hold at the macro inputs at FF was short on 7 of the 9 macros before hold repair, as the design review predicted, from -71.1 ps (lane 1 chain-end table) to -12.2 ps. Only the split stacks of lanes 0 and 2 met it.

Seen to fail
------------

Each check exits with 1 on a miss and with 2 when it cannot run.

================================================================ ===================================================================
Command                                                          Failing line
================================================================ ===================================================================
``check_slvt.py stitch.odb --limit-pct 20``                      FAIL slvt: SLVT 22.7% of standard cells, at most 20%
``check_utilization.py scan.odb stitch.odb --tolerance 0.00001`` FAIL utilization: starting utilization 52.99% is not 53% +- 0.001%
``check_chains.py bad_chain.odb``                                chain 8 crosses core_clk to apb_clk ... through 0 lockups
``check_clocks.py place.odb``                                    FAIL clocks: no clock tree
``check_macro_hold.py cts.odb``                                  FAIL macro hold: 28 macro and mode pairs at FF ...
``check_scan_wiring.py`` (scratch design) ``--limit-pct 3``      FAIL scan wiring: ... 3.86% of routed wirelength, limit under 3%
``check_scan_wiring.py stitch.odb``                              FAIL scan wiring: cannot run: ... has no routed signal wires (2)
================================================================ ===================================================================

bad_chain.odb is a copy of stitch.odb in which the first lockup of chain 8 was removed and the next flop's SI joined to the latch's input net. The check also reported the chain's difference from the definition::

  chain 8 differs from the definition at cell 833: ('scan_lockup_8_0', 'lockup', 'core_clk') against
    ('u_apb_regs/config_held\\[62\\]$_SDFFE_PP0P_', 'flop', 'apb_clk')
  FAIL chains: 2 faults

Scan wiring
-----------

Every scan input hangs on its predecessor's functional output net, so counting those shared nets whole gives an upper bound far over the target. On stitch.odb, by half-perimeter length, the shared nets are 16.9% of the wiring and the scan-only nets 0.5%. The check therefore also measures each shared net's scan branch along its routed wire: the wire left once the tree that spans the driver and the functional loads is taken away. The verdict uses scan-only nets and branches, and ``--bound`` judges the upper bound instead. On the scratch design of 12 scan flops the branches were 1.95% and the bound 19.50%.

Not run yet
-----------

The wiring check has not run on the design, the clock and hold checks have not run with extracted parasitics or after hold repair, and the hold-buffer count is still 0 because repair had not run. The hold buffers were found by the name that repair_timing -hold gives them (holdN), which was confirmed on a small design. The constraints set no clock-path transition limit (no set_max_transition -clock_path), so no clock-slew script is needed.
