First whole sign-off run
========================

``signoff run signoff/fsp.toml --out build/signoff/full -j 6 --record`` on the filled, globally
routed database of route-first (detailed routing had run out of memory), with its GDS and final
netlist, on the working tree of commit e1f2e75 with the configuration of this record's commit.
Sign-off 1.6d. It is the first run of every check, so that each miss is known, and most of the
timing and layout checks fail only because no net is routed in detail.

Results
-------

=========== ========= ===================================================================
Check       Verdict   Figures and cause
=========== ========= ===================================================================
lock        pass      2 of 2
design      pass      14 of 14
bench       pass      17 of 17, twelve runs on the RTL
coverage    pass      12 of 12, 100% of lines and branches with nine exclusions
size        pass      2 of 2
gatesim     pass      every run on the synthesized and the final netlist, four starts each
equiv       pass      synthesized against final netlist, scan_en and test_mode at 0
rtl         open      1,139 of 18,398 registers' next states differ from the RTL; 294 RTL
                      and 304 netlist registers have no partner; cause not found yet
structure   open      six lockup latches and five unread APB inputs unlisted; both lists
                      added under [[allow]] and passing in a run of their own
crossings   open      309 crossings unlisted; [[crossing]] entries added, all 15 items
                      passing in a run of their own (build/signoff/crossings)
placement   pass      every cell legal and within reach of a tap
macros      pass      15 of 15 items besides the stale pending row
grid        pass      every supply pin on its net, both nets connected
antenna     pass      the kit has no antenna rules
drc         pass      115 of 572 windows, no rule beyond those stock blocks break (89,600
                      markers in those ten rules); cells and the power grid only, no signal wire
mutants     pass      27 of 30 and 19 of 20, the same four survivors
routing     open      145,906 of 145,967 signal nets open (global routes only)
lvs         open      the same opens, traced from the GDS
parasitics  open      extraction found no routed net
slack       open      needs parasitics
clocks      open      needs parasitics
electrical  open      needs parasitics
corners     open      5 of 6, the parasitics item open
sdc         error     needs parasitics in a whole run; passes in the early run
constrained error     needs parasitics in a whole run; passes in the early run
exceptions  error     needs parasitics in a whole run; passes in the early run
power       open      needs parasitics
ir          open      needs sign-off's power figure
record      written   runs/signoff.csv, nine figures (no timing, power or drop figure)
=========== ========= ===================================================================

The run's last line, before the pending rows were brought up to date::

  SIGNOFF FAIL fsp (not signed off): 7 passed; failed: gatesim, equiv, placement, macros, grid,
  antenna, drc, sdc, constrained, exceptions, record; open: rtl, structure, crossings, routing,
  power, ir, lvs, corners, parasitics, slack, clocks, electrical; not applicable: frozen,
  rebuilt, levels, faults

Of the failed checks, gatesim, equiv, placement, macros, grid, antenna, drc and record failed
only on pending rows that no longer covered a miss, and those rows are gone. The rtl check's
mismatches stand beside a passing equivalence check and passing gate simulation of every bench
run on the final netlist, so a naming or matching cause is likely, but it has not been shown.

The checks that judge the function and logic of the final netlist pass: equivalence with the
synthesized netlist, structure and crossings once listed, and our own netlist simulations
(runs/netlist-sims.rst), which shift all sixteen chains, run BIST through the TAP and find no
unknown control output after reset on the same final netlist.

Our own checks on the same database
-----------------------------------

================== ===========================================================================
Check              Result
================== ===========================================================================
SLVT               pass, 20.8% of 145,457 standard cells (LVT 16.7%, RVT 62.5%)
utilization        pass, 52.99% at the start, 55.69% after repair, aspect 1.198
chains             pass, 16 chains of 1,169 to 1,170 flops, six lockups, as defined
netlist shift      pass, every chain's length as defined, no scan_out or flop error
netlist BIST       pass, all nine macros, and the forced fault reads its macro alone
netlist reset      pass, no control output or clock-gate enable unknown after reset
================== ===========================================================================

The clock, macro-hold and scan-wiring checks need a routed database for their sign-off figures.

An own drop estimate on the denser mesh, with the same guessed 60 mW spread by cell area that
had read 4.5% on the old mesh, returned a node at -0.78 V (211%), which no grid of this kind
can give. Its largest branch currents sit on M6 around y = 88 um. The grid's via counts look
whole (816 M7 to M8 and 1,394 M8 to M9 arrays on VDD) and sign-off's grid check passes, so the
estimate's set-up is suspect, but neither was settled. Sign-off's own drop check decides once
it can run.
