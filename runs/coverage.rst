Line and branch coverage of the RTL
===================================

Sign-off's coverage check was first run over the eleven bench runs with ``signoff run signoff/fsp.toml --only coverage``. Both bars were met, and only the pending row that still listed coverage as not measured failed::

  FAIL  coverage     3 of 4 items passed, 110 s
  lines     96.975 % (at least 90), 1795 of 1851 covered
  branches  95.865 % (at least 90), 765 of 798 covered

The 33 branches left uncovered fell into two groups. Nine cannot be reached by any input. Three are the defaults of state registers with unused codes, in the BIST sequencer, the lane egress count walk and the simplifier. Two are the lane egress holding a pointer chase that the point store did not grant, but the egress walks only start once the linker has written its last point and the simplifier has finished its last contour, so nothing else asks for the point store then. Three are in the simplifier's first split. A ring's second vertex lies straight above v0, and its last vertex lies straight below the one before it, so neither is ever the farthest from v0, and a ring of at least four vertices always has a farthest vertex. The last one is the measure pipeline's guard against a segment of zero length, which never occurs because a split vertex is kept only at a nonzero distance from both ends of its segment.

The other 24 were reachable, but the bench never went there:

- No ring needed more than the 64 split-stack entries, so the simplifier never found the stack full and never kept every vertex of a segment (eleven branches).
- No frame ran out of point-store words while its vertices still fitted, and no frame overflowed after its last row (two branches in the linker).
- A lane's trailer never found the output FIFO full (one branch).
- No TAP scan stopped in Pause-DR or Pause-IR, and none went from Capture-DR straight to Exit1-DR (seven branches).
- The BIST fault run corrupted only a chain-end table, so the point-store and split-stack wrappers never saw a miscompare (two branches).
- ``test_mode`` never rose, so the reset synchronizers never passed their pins through (one branch).

Two model cases were added. ``deep_splits`` sends a one-pixel spiral with a notch on every long horizontal run to each lane. Every corner of the ring then leaves a segment on the stack, and the ring needs 65 entries, so one segment keeps all its vertices, and the output differs from an unlimited stack's. The spiral stays within a lane's 64 row ends and 64 chains. ``last_line_overflow`` sends four stripes whose sides step out and back at every row to each lane, with 2,047 vertices before the line that closes them. The reserved word of each open chain exhausts the point store a few rows before the end, and the first close of the last line then overflows the vertex count with three closes still waiting. Both run in a new twelfth bench run, followed by ``shapes`` with ``poly_tready`` high one cycle in eight (the new case option ``slow``), which fills the lane FIFOs.

Existing runs gained checks. The BIST run scans the instruction register, IDCODE and BYPASS through Pause-IR and Pause-DR and updates the BIST register straight from Capture-DR while BIST runs, which must leave the run going. The BIST fault run ends with a third BIST that breaks lane 0's point store and the last lane's split stack together and expects exactly those two fail bits. The reset run ends with a core and an APB reset in test mode, where the first APB access must take the usual single wait state because the pin releases the domain at once, and a probe frame after ``test_mode`` falls.

The nine unreachable branches are listed with their reasons in signoff/fsp.coverage.toml. Its text match is by source line, so the lane egress ``default: begin`` entry also leaves out the send walk's default, which holds E_SENT and is reached. With the exclusions included from a scratch copy of the configuration, every remaining line and branch is covered.

=============================== ============ ============ ===============
Figure                          Before       After        With exclusions
=============================== ============ ============ ===============
Lines covered                   1795 of 1851 1835 of 1851 1824 of 1824
Line coverage                   96.975%      99.136%      100%
Branches covered                765 of 798   789 of 798   782 of 782
Branch coverage                 95.865%      98.872%      100%
Bench runs                      11           12           12
Mutants caught, all modules     27 of 30     27 of 30     27 of 30
Mutants caught, control logic   19 of 20     19 of 20     19 of 20
=============================== ============ ============ ===============

The bench and mutant run after the changes (``--only bench,mutants``) passed, with all twelve runs taking 21.1 s of RTL simulation together, under the 40 s that the runs may take. The same four mutants survive as before. One of them is the reset synchronizer's test-mode select stuck low, which sign-off places in the logic of the core reset. In test mode its only effect is a core release two cycles later, which the ports cannot show against the configuration fetch that follows every core reset. The same fault on the APB side fails the new single-wait-state check, as a patched copy of the RTL under build/ showed (``APB read of 0x000 took 2 wait states, not one``).

Not done here. The pending row ``fsp:coverage`` must go, because nothing fails under it, and the exclusions file must be included from signoff/fsp.toml. The figures in the last column come from that scratch configuration. Each of the three macro kinds is faulted in one lane only.
