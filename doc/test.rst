Test note
=========

The block is tested by full scan, by a March C- memory BIST on all 3 x LANES macros (nine with three lanes), and through an IEEE 1149.1 TAP that starts the BIST and reads its result. Scan covers the logic, and the BIST covers the macros and their wrappers up to the read-data registers.

Scan
----

Every flop except those with an asynchronous reset (the reset synchronizers and most of the TAP) is a scan flop. There are sixteen chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. They are stitched after global placement in placement order and balanced to within two flops of each other. A chain never ends on the first stage of a synchronizer. Where a chain passes from one clock domain to another, a lockup latch (DLLx1) is inserted. The chain lengths, the lockup latch count and the scan wirelength are recorded in runs/ after stitching.

In shift mode (``test_mode`` and ``scan_en`` high) the tester drives core_clk and apb_clk from one 100 MHz clock, and pulses tck with them. Tck is needed because chain 9 holds the two flops of the TAP's done synchronizer, which run on tck, between two lockup latches. The other TAP flops keep their asynchronous reset and are not scanned. Capture runs at the functional clocks with ``scan_en`` low. While ``test_mode`` is high, each reset pin drives its domain directly, because the reset synchronizers are not scanned. The lane clock gates take ``scan_en`` on their test enable, so every lane is clocked during shift.

Memory BIST
-----------

One controller at core_clk drives every memory wrapper at once with the same operation, address and data bit. The data bit is replicated over the word. Each wrapper acts only on addresses below its depth (2048, 128 or 64), compares its own read data at its read-data register and keeps a sticky fail flag, which is cleared at the start of each run. The 128x64 two-port macro is written through its write port and read through its read port in every element.

The sequence is March C- over addresses 0 to 2047, one operation a cycle.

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

The March itself takes 20,480 cycles, and the wrappers are held in BIST for 20,484 cycles, which lets the last read reach its compare. That is 25.6 us at 800 MHz. Before the March the core must quiesce, and that wait depends on traffic, since the egress first finishes the frame that it is sending. The BIST select is the output of the buffer ``u_bist/u_active_buf``, which the mode constraints hold at 0 in functional mode and at 1 in BIST mode.

The run ends when done rises or when the start bit falls. Either way the lanes and the camera map are cleared as a core reset clears them. A run that is cut short leaves the fail flags meaningless, and done stays low.

TAP
---

The instruction register has 4 bits and captures 0001. A TAP reset selects IDCODE and clears the BIST start bit.

=========== ====== ===============================================
Instruction Code   Data register
=========== ====== ===============================================
IDCODE      0001   32 bits, 0x1F5A0001
BIST        1000   2 + 3 x lanes bits, 11 with three lanes
BYPASS      1111   one bit, also selected by every other code
=========== ====== ===============================================

The BIST register is shifted in and out from bit 0. The fail bits read 0 until done is high, because they are captured only while the synchronized done is high.

========== ==================================================
Bit        Field
========== ==================================================
0          start, written at Update-DR
1          done, captured at Capture-DR
2 + 3l     fail, lane l's point store (2048x39)
3 + 3l     fail, lane l's chain-end table (128x64)
4 + 3l     fail, lane l's split stack (64x28)
========== ==================================================

Running BIST from the TAP
-------------------------

The tester changes TMS and TDI after the falling edge of TCK and samples TDO at the rising edge. Bits are listed in time order, and the register lengths are those of four lanes. core_clk must run throughout.

==== =========================== ================================ ==============================================
Step TMS                         TDI                              Effect
==== =========================== ================================ ==============================================
1    1 1 1 1 1 0                 any                              Test-Logic-Reset, then Run-Test/Idle
2    1 1 0 0, 0 0 0 1, 1 0       any, 0 0 0 1, any                shifts BIST into the IR (TDO shows 1 0 0 0)
3    1 0 0, 0 (13 times) 1, 1 0  any, 1 then 0 (13 times), any    sets start at Update-DR
4    0 for 1,300 cycles or more  any                              the core quiesces and runs the March
5    as step 3                   as step 3                        TDO's second bit is done, the next 12 are fails
6    1 0 0, 0 (13 times) 1, 1 0  any, 0 (14 times), any           clears start, done falls
==== =========================== ================================ ==============================================

Step 5 is repeated until done reads 1. Its TDI keeps the start bit set, since every Update-DR writes it. All macros pass when every fail bit reads 0. Step 6 ends the run, and so does a TAP reset by TMS or by ``trst_n``. Any of them before done reads 1 aborts the run.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs of the top-level testbench together, with every lane instance counted as one module. Both must reach 90%. Cases from the reference model cover the functional paths, and two of them were written for coverage. One is a notched spiral whose ring needs 65 split-stack entries, so the simplifier keeps every vertex of one segment. The other has zigzag stripes that use up the point-store words while their vertices still fit and then overflow at the first close of the last line. A slow ``poly_tready`` (one cycle in eight) on a third case leaves a lane's output FIFO full when its trailer is due. The BIST runs also inject faults into each kind of macro, the TAP scans pass through both pause states, and a run resets the core and APB domains in test mode.

Nine branches that no input can reach are left out of the count, each with its reason in the sign-off configuration. Three are the defaults of state registers with unused codes. The other six follow from the contour format and the frame order. A ring's second and last vertices are never its farthest from v0, every ring has at least four vertices, a segment's ends never meet, and the lane egress reads the point store only after the linker and the simplifier have finished with it. Without these exclusions the runs cover 99.1% of the lines and 98.9% of the branches. With them, sign-off's check gives these figures.

========= ====== ======= ========
Measure   Points Covered Coverage
========= ====== ======= ========
Lines     1,824  1,824   100%
Branches  782    782     100%
========= ====== ======= ========
