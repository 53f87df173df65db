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
