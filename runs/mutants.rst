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

Three survivors remain in the first group and one in the second. None of them changes an output in functional use: table writes during BIST reads put back the value that a fault-free cell already holds, a lane clock gate whose test pin is stuck high only costs power, the reset synchronizer's test-mode select stuck low matches the held value of test_mode, and a redundant clear of the linker's join register is recomputed every cycle. The first three would need a scan or write-fault simulation to show, which the bench does not do.
