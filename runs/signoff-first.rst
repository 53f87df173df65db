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
equiv       pass      synthesized against final netlist, scan_en and test_mode at 0
structure   open      six lockup latches and five unread APB inputs unlisted; both lists
                      added under [[allow]] and passing in a run of their own
crossings   open      309 crossings unlisted; [[crossing]] entries added, all 15 items
                      passing in a run of their own (build/signoff/crossings)
placement   pass      every cell legal and within reach of a tap
macros      pass      15 of 15 items besides the stale pending row
grid        pass      every supply pin on its net, both nets connected
antenna     pass      the kit has no antenna rules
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
=========== ========= ===================================================================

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
