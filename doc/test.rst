Test note
=========

The block is tested by full scan over sixteen chains and by a March C- memory BIST on all nine SRAM macros, which is started and read through an IEEE 1149.1 TAP. The chains and flop counts, and so the load and unload time, are those of the eighth routed run's stitching, a clean rebuild of the current RTL, which the ninth routed run keeps. The other figures are those of the final database and netlist of the sixth routed run, the clean rebuild of commit 91d2a80, whose flow inputs are those of the release commit. The rules behind the chains and the memory wrappers are in the plan, section Test structures.

Modes
-----

======= ========= ======= ====================================================================== ======================
Mode    test_mode scan_en Clocks                                                                 Constraints
======= ========= ======= ====================================================================== ======================
shift   1         1       core_clk, apb_clk and tck from one 100 MHz tester clock                constraints/shift.sdc
capture 1         0       core_clk 1.25 ns, apb_clk 5 ns, tck 20 ns                              constraints/capture.sdc
bist    0         0       core_clk 1.25 ns, tck 20 ns for the TAP                                constraints/bist.sdc
======= ========= ======= ====================================================================== ======================

While test_mode is high, core_rst_n and apb_rst_n act on their domains directly, and scan_en opens the three lane clock gates. The constraints hold both pins at the values in the table, except that shift leaves both free and capture leaves scan_en free, so that their own paths are timed: scan_en to every SE pin and lane clock gate at the core period in capture and at the shift clock in shift, and test_mode through the reset multiplexers at the shift clock. The shift and bist constraints time the lanes and the SRAMs only when the kit's sequential Liberty is read without the ``when : "(ENA) + (!ENA * SE)";`` condition on the ICG's falling arc from CLK to GCLK. With the condition in place, OpenSTA leaves every register behind the lane clock gates and every SRAM clock pin unclocked in both modes, and report_checks still passes (integration notes, section Views and corners).

To shift, hold core_rst_n and apb_rst_n high, trst_n low and TMS high, and pulse all three clocks together. tck must run because chain 13 holds the TAP's done synchronizer. From their lockup latches, the hops into and out of that tck section have +5.16 ns and +4.92 ns of hold slack at FF (sign-off's timing of the sixth run's final database). A load and unload takes 1,274 cycles, 12.7 us at 100 MHz.

Raise test_mode before the first shift pulse and keep it high until the last capture, because it is timed only against the 10 ns shift clock. To capture, drop scan_en at least 750 ps before the first capture pulse, which is one core period less its 500 ps budget, then give the capture pulses at the functional periods. scan_en reaches the 20,384 scan flops 131.7 to 492.5 ps and the three lane clock gates 156.6 to 190.0 ps after the pin at SS, on the ninth routed run's extracted database after its ECO's second route (make scan-enable-delay), through a tree of four buffer levels to the core flops and shorter trees of their own to the gates and to the flops of apb_clk and tck. A pattern must not rely on a capture from one clock domain into another, since those paths are timed only as crossings.

Scan chains
-----------

The chains hold 20,384 flops, and the 63 flops with an asynchronous reset are not scanned. Every chain starts and ends on a core_clk flop, and a lockup latch (DLLx1) sits wherever it changes clock domain.

========================================= ========== ======= ================================================
Chains                                    Flops      Lockups Clock sections, scan_in to scan_out
========================================= ========== ======= ================================================
0 to 7, 9 to 12, 14, 15                   1,274 each 0       core_clk
8                                         1,274      2       core_clk 890, apb_clk 383, core_clk 1
13                                        1,274      2       core_clk 1,271, tck 2, core_clk 1
========================================= ========== ======= ================================================

Memory BIST
-----------

One controller at core_clk runs March C- over addresses 0 to 2047 on all macros at once, one operation a cycle, and each wrapper acts only below its own depth.

======= ========== =============== ======
Element Order      Operations      Cycles
======= ========== =============== ======
M0      ascending  write 0         2,048
M1      ascending  read 0, write 1 4,096
M2      ascending  read 1, write 0 4,096
M3      descending read 0, write 1 4,096
M4      descending read 1, write 0 4,096
M5      ascending  read 0          2,048
======= ========== =============== ======

The March takes 20,480 cycles, and with the last compare the wrappers stay in BIST for 20,484, which is 25.6 us at 800 MHz. The core first lets the frame on the stream finish. A run that is cut short leaves done low and the fail bits meaningless.

The TAP's instruction register has 4 bits and captures 0001. IDCODE (0001) reads 0x1F5A0001, BIST (1000) selects the 11-bit BIST register, and every other code selects BYPASS. A TAP reset selects IDCODE and clears start.

======== ===================================================================
Bit      BIST register, shifted in and out from bit 0
======== ===================================================================
0        start, written at every Update-DR
1        done, captured at Capture-DR
2 + 3l   fail, lane l's point store (2048x39)
3 + 3l   fail, lane l's chain-end table (128x64)
4 + 3l   fail, lane l's split stack (64x28)
======== ===================================================================

The fail bits read 0 until done is high. The tester changes TMS and TDI after the falling edge of tck and samples TDO at the rising edge, with core_clk running throughout. Bits are listed in time order.

==== =========================== ================================ ================================================
Step TMS                         TDI                              Effect
==== =========================== ================================ ================================================
1    1 1 1 1 1 0                 any                              Test-Logic-Reset, then Run-Test/Idle
2    1 1 0 0, 0 0 0 1, 1 0       any, 0 0 0 1, any                BIST into the IR (TDO shows 1 0 0 0)
3    1 0 0, 0 (10 times) 1, 1 0  any, 1 then 0 (10 times), any    sets start at Update-DR
4    0 for 1,300 cycles or more  any                              the core quiesces and runs the March
5    as step 3                   as step 3                        TDO shows start, done and fail bits 2 to 10
6    1 0 0, 0 (10 times) 1, 1 0  any, 0 (11 times), any           clears start, done falls
==== =========================== ================================ ================================================

Step 5 is repeated until done reads 1, and it keeps start set. All macros pass when bits 2 to 10 read 0. Step 6 ends the run, as does a TAP reset by TMS or trst_n.

Netlist simulations
-------------------

``make netlist-sims`` passed on the sixth run's final netlist and chain definition with zero-delay gates, run from a checkout of commit 190e03b.

============= ======================================================== ========================================================
Target        Run                                                      Result
============= ======================================================== ========================================================
netlist-shift 1,390 shift cycles through all chains at once, tck with  every chain shifted as defined, lengths measured 1,260
              the tester clock                                         and 1,261, no error at scan_out or at any of the 20,174
                                                                       flops
netlist-bist  IDCODE, then the steps above with a poll every 40 tck    IDCODE 0x1F5A0001, done on the 24th poll, 26.9 us after
              cycles, clean and with data bit 0 stuck at 0 in lane 2's start, all pass clean and bit 9 alone with the fault
              chain-end table
netlist-reset all flops unknown, each reset at its minimum length,     no control output unknown, mask_ready high at 54.7 ns
              then 2,000 idle core_clk cycles
============= ======================================================== ========================================================

On an earlier stitched netlist each simulation was also seen to fail on a broken input, the shift among them when tck was held low (run record Netlist simulations on the stitched netlist). Capture has not been simulated, the shift has not run at speed with real delays, and no ATPG patterns or fault coverage exist yet.
