Test note
=========

The block is tested by full scan over sixteen chains and by a March C- memory BIST on all nine SRAM macros, which is started and read through an IEEE 1149.1 TAP. Figures are those of the fifth routed run's final database and netlist. The rules behind the chains and the memory wrappers are in the plan, section Test structures.

Modes
-----

======= ========= ======= ====================================================================== ==============
Mode    test_mode scan_en Clocks                                                                 Constraints
======= ========= ======= ====================================================================== ==============
shift   1         1       core_clk and apb_clk from one 100 MHz tester clock, tck pulsed with it constraints/shift.sdc
capture 1         0       core_clk 1.25 ns, apb_clk 5 ns, tck 20 ns                              constraints/capture.sdc
bist    0         0       core_clk 1.25 ns, tck 20 ns for the TAP                                constraints/bist.sdc
======= ========= ======= ====================================================================== ==============

While test_mode is high, core_rst_n and apb_rst_n act on their domains directly, because the reset synchronizers are not scanned. scan_en opens the three lane clock gates, so every lane is clocked during shift.

Shift. As in the netlist simulation, hold core_rst_n and apb_rst_n high, trst_n low and TMS high, and pulse core_clk, apb_clk and tck together. tck is needed because chain 12 holds the TAP's done synchronizer. A load and unload takes 1,168 cycles, 11.7 us at 100 MHz.

Capture. Drop scan_en and give the capture pulses at the functional periods. The constraints time a path between two clocks only as a crossing of one core period with no hold check, so a pattern must not depend on a capture from one clock domain into another.

Scan chains
-----------

The chains hold 18,680 flops. The 61 flops with an asynchronous reset (the reset synchronizers and the TAP's registers outside its two synchronizers) are not scanned. Every chain starts and ends on a core_clk flop, and a lockup latch (DLLx1) sits wherever it changes clock domain.

========================== ========== ======= ================================================
Chains                     Flops      Lockups Clock sections, scan_in to scan_out
========================== ========== ======= ================================================
0, 2, 4, 6, 9, 13, 14, 15  1,167 each 0       core_clk
1, 3, 5, 7, 8, 11          1,168 each 0       core_clk
10                         1,168      2       core_clk 817, apb_clk 350, core_clk 1
12                         1,168      3       core_clk 1,132, apb_clk 33, tck 2, core_clk 1
========================== ========== ======= ================================================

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

The March takes 20,480 cycles, and with the last compare the wrappers stay in BIST for 20,484, 25.6 us at 800 MHz. Before it the core quiesces, which takes as long as the frame on the stream needs to finish. A run ends when done rises or when start is cleared, and either way the lanes and the camera map are cleared as by a core reset. A run cut short leaves done low and the fail bits meaningless.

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

Step 5 is repeated until done reads 1, and keeps start set because every Update-DR writes it. All macros pass when bits 2 to 10 read 0. Step 6 ends the run, and so does a TAP reset by TMS or trst_n. Before done reads 1, either aborts it.

Netlist simulations
-------------------

``make netlist-sims`` passed on the fifth run's final netlist with zero-delay gates.

============= ========================================================= =========================================================
Target        Run                                                       Result
============= ========================================================= =========================================================
netlist-shift 1,297 shift cycles through all chains at once, tck with   every chain shifted as defined, lengths measured
              the tester clock                                          1,167 and 1,168, no error at scan_out or at any flop
netlist-bist  IDCODE, then the steps above with a poll every 40 tck     IDCODE 0x1F5A0001, done on the 24th poll, 26.9 us after
              cycles, clean and with data bit 0 stuck at 0 in lane 2's  start, all pass clean and bit 9 alone with the fault
              chain-end table
netlist-reset all flops unknown, each reset at its minimum length, then no control output unknown, mask_ready high at 54.7 ns
              2,000 idle core_clk cycles
============= ========================================================= =========================================================

On an earlier stitched netlist each simulation was also seen to fail on a broken input, the shift among them when tck was held low (run record Netlist simulations on the stitched netlist). Capture has not been simulated, the shift has not run at speed with real delays, and no ATPG patterns or fault coverage exist yet. The shift constraints time tck with the tester clock, so the hops into and out of chain 12's tck section have full checks. On the fifth run's final database with sign-off's extraction, their worst hold slack is +125 ps at FF into the tck section and +4.9 ns out of it through the lockup latch.
