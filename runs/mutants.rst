Mutants caught by the bench
===========================

Sign-off's mutant check (``signoff run signoff/fsp.toml --only mutants``, 30 mutants drawn over all modules and 20 more in control logic) was first run on commit d26ca0f::

  FAIL  mutants      1 of 2 items passed, 569 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Each mutant sits in one lane instance. With three lanes and at most two frames in flight, the random cases sent nearly every frame to lanes 0 and 1, so lane 2 hardly ever saw a join. No frame opened more than 32 chains, so the upper half of the chain tables was never written, and no label differed from an enabled class ID in bit 6.

Two cases were added. ``complex_lanes`` starts three cameras together, three times, with frames that open all 64 chains (nested rings six deep, combs that join, holes, islands with parents) and a round that overflows at the 65th chain in every lane. ``class_neighbours`` uses all eight class IDs, some disabled, with background labels one bit away from an enabled ID in every bit position.

=================== ======== ========
Mutants caught      Before   After
=================== ======== ========
all modules (of 30) 23       27
control (of 20)     19       19
=================== ======== ========

Three survivors remained in the first group and one in the second. Two of them change nothing that the block is specified to do: table writes during BIST reads put back the value that a fault-free cell already holds, and a redundant clear of the linker's join register is recomputed every cycle. The first would need a write-fault simulation to show, which the bench does not do. The other two do change the block, and each now has a test.

Idle lane clocks
----------------

With lane 0's clock gate test enable stuck high, that lane's clock runs while the lane is idle. The gate's enable is the lane's activity, the core reset or a running BIST, so with no frame bound to the lane, BIST off and the core out of reset, the gated clock must stay low in functional mode. The SRAM models sit on the lanes' gated clocks, and the bench now lets them count the rising edges on their clock pins in a watch window. The window opens eight core cycles after the last expected frame has left the stream, with test_mode and scan_en low, and runs for 191 cycles before the counters are read at the end of every group of cases, and for 91 cycles at the end of every run. An edge in the window fails the run.

Resets in test mode
-------------------

In test mode each reset pin drives its domain directly, so the domain takes its reset only at the clock edges that find the pin low. With the core synchronizer's select stuck low (sign-off names the net ``u_apb_reset_sync.test_mode``, since both synchronizers share the port, but the mutant sits in the logic of the core reset), the synchronizer still asserts at once, so an ordinary reset looks the same at the ports. What differs is a pulse that no edge sees: through the synchronizer it sets both stages and holds the domain in reset for two edges.

The reset run (``+test=resets``) therefore starts its test-mode part with a core_rst_n pulse inside the high phase of core_clk. mask_ready must stay high for the next 16 cycles, and a probe frame must come out with the configuration and frame number held from before. A pulse over exactly one rising edge must then reset the core at that edge (mask_ready low after it). An apb_rst_n pulse inside the high phase of apb_clk must leave CLASS_ENABLE and CLASS_ID_LO at their written values. The checks went into the existing reset run, since the bench already has the twelve runs that sign-off allows.

Each check was first seen to fail on a copy of the RTL with the fault written in by hand, built and run with sign-off's bench command line:

==================================== ============ ============================================================
Fault in the copy                    Runs failing First failure
==================================== ============ ============================================================
lane 0's clock gate SE tied high     12 of 12     ``apb: memory clock pins of idle lanes rose 764 times in 191 cycles, first fsp_tb.dut.g_lane[0].u_lane.u_chain_table.u_macro.wclk``
core synchronizer's select tied low  1 of 12      ``mask_ready fell after a core reset pulse that no clock edge saw in test mode``
APB synchronizer's select tied low   1 of 12      ``APB read of 0x018 took 2 wait states, not one``
==================================== ============ ============================================================

The 764 edges are four clock pins (write and read on the chain-end table, one on each other macro) over 191 cycles. Both select faults fail only the reset run.

Sign-off was then run on the RTL of commit 6c4e973 with the new testbench, first ``--only design,bench`` and then ``--only mutants -j 4``::

  PASS  bench        17 of 17 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 1011 s
          all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

All twelve runs passed, with 20.8 s of RTL simulation together. Mutant 20 (the clock gate) was caught by ``test=apb``, the first run that sign-off tries, and mutant 24 (the synchronizer's select) by ``test=resets,cases=shapes``::

  20: BENCH FAIL: apb: memory clock pins of idle lanes rose 764 times in 191 cycles, first fsp_tb.dut.g_lane[0].u_lane.u_chain_table.u_macro.wclk
  24: BENCH FAIL: mask_ready fell after a core reset pulse that no clock edge saw in test mode

=================== ======== ============= ================
Mutants caught      First    Added cases   Added checks
=================== ======== ============= ================
all modules (of 30) 23       27            29
control (of 20)     19       19            19
=================== ======== ============= ================

Two survivors remain, the chain-table write during BIST reads (mutant 12) and the redundant clear of the linker's join register (mutant 95). The new checks have not been run on the netlists (sign-off's gatesim), nor has coverage been measured again.

Survivors on the RTL of commit c94b3b4
--------------------------------------

The slope window moved the draw, so the two survivors above came back under new numbers. Sign-off's mutant check was run on the working tree on top of commit 2cffe75 (RTL of c94b3b4, testbench as committed) with ``--only mutants -j 4``::

  PASS  mutants      2 of 2 items passed, 728 s
          note: survivor 13 (all): rtl/fsp_sram_128x64.sv:55: 'bist_req & bist_we' stuck at 1, in the logic of g_lane[0].u_lane.u_chain_table.pin_wen
          note: survivor 95 (control): rtl/fsp_linker.sv:857: g_lane[0].u_lane.u_linker.u_point_queue.rst stuck at 0 in 'rst || frame_start', in the logic of g_lane[0].u_lane.u_linker.join_valid

Mutant 95 is the join register's clear. Sign-off names the lane reset after the point queue's port, which sits on the same net, but the term that it drops is in the clear of ``join_valid``.

March operation count
~~~~~~~~~~~~~~~~~~~~~

With mutant 13, lane 0's chain-end table takes a write in every BIST cycle at an address below 128, reads included. The write carries the expected value, which a fault-free cell already holds, and the models' fault (a read-data bit stuck at 0) reads the same either way, so the fail bits do not move. What changes is the March at the macro pins. The test note gives March C- as six elements that write every address five times and read it five times, and the algorithm's fault coverage rests on that sequence. With the mutant, every read of lane 0's table meets a write of the same address in the same cycle, 10n writes in place of 5n, which nothing in the specification asks of the macro.

Each memory model now adds itself to a list at time 0 and counts the write and read cycles at its pins while the bench watches. The bench opens the watch before the scan that sets start and closes it once done reads 1, and then expects exactly 5n writes and 5n reads on every model, where n is the macro's depth (2048, 128 or 64), and nine models in the list. Only runs started with every lane idle are counted, so that no functional access of the quiesce is mixed in. These are the three BIST runs of ``test=bist_fault``. The BIST in mid-frame of ``test=bist`` is not counted.

Join register reset
~~~~~~~~~~~~~~~~~~~

Mutant 95 changes nothing at a port or a macro pin in any use that the plan allows, so no check was added for it. ``join_valid`` is loaded every cycle with ``act && !capacity_hit && joining`` and cleared by the lane reset or by frame_start. Without the reset term it differs from the design only after an edge at which the reset is high and ``act`` was high just before. At the next edge ``act`` is low, because the reset has cleared ``pair_valid``, so the register is back in step. The core reset always gives the lanes at least two edges, through the synchronizer in functional mode and by its minimum length of 8 core cycles in test mode.

The one-cycle lane reset is the BIST clear. It can meet a join only when a run is aborted (start cleared, or a TAP reset) while the core quiesces, and ``join_valid`` then stays high for one lane clock edge after the clear with stale chain IDs. Every register that it can touch there is either an entry of the chain-end queue or the decoded end, which are read only under a count or valid flag that the clear has emptied, or the alias table, which frame_start sets back before the next frame reads it.

Sign-off's own attempts to prove the mutant harmless (the equivalence miter, 20 s of CPU, and the spread analysis, 38 s) stopped at their time limits without a verdict in both runs, so it stays a survivor.

Checks against a faulty copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count was first seen to fail on a copy of the RTL in which lane 0's chain-end table alone has the term stuck at 1 (a parameter set only on lane 0 in copies of ``fsp.sv``, ``fsp_lane.sv`` and ``fsp_sram_128x64.sv``), built with sign-off's bench command line and run with each of the twelve plusargs:

======================================== ============ ==================================================================================================================================
Fault in the copy                        Runs failing First failure
======================================== ============ ==================================================================================================================================
lane 0 table writes on every BIST cycle  1 of 12      ``BIST with a fault: fsp_tb.dut.g_lane[0].u_lane.u_chain_table.u_macro took 1280 writes and 640 reads, not 640 and 640``
======================================== ============ ==================================================================================================================================

Figures after
~~~~~~~~~~~~~

Sign-off was then run on the same working tree with the new testbench, first ``--only design,bench`` and then ``--only mutants -j 4``::

  PASS  bench        17 of 17 items passed, 156 s
  PASS  mutants      2 of 2 items passed, 754 s
          all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Mutant 13 is caught by ``test=bist_fault`` with the line of the faulty copy. All twelve runs pass, with 29.2 s of RTL simulation together (sign-off's figure ``rtl_simulation_s``, on a machine shared with other jobs). Run one after the other on this RTL, the committed testbench and the new one took 29.2 and 29.3 s of CPU for the twelve runs, as the mean of two passes, so the count costs no time that we can measure.

=================== ======================= =======================
Mutants caught      Committed testbench     March count added
=================== ======================= =======================
all modules (of 30) 29                      30
control (of 20)     19                      19
=================== ======================= =======================

Mutant 95 remains as argued above. The new check has not been run on the netlists (sign-off's gatesim), and coverage has not been measured again.
