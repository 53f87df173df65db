Router memory and an ECO that routes only what it changed
=========================================================

Two questions about the detailed router decide whether a clean rebuild and its sign-off fit in
one session on this machine (15 cores, 47 GB): what drives the route stage's peak of 47.1 GB, and
why the ECO routes every net again. All trials here ran on the same input, the global-route
database of the current clock tree (hook lines, commit 6c4e973, the fifth run's placement), so
that their figures compare. The machine ran other jobs beside most of them, so their minutes
are longer than on an idle machine; memory does not depend on that.

Memory is read two ways. The router prints its own figure (``memory = ... peak = ...``) at the
end of each step, and a sampler read the process's resident set (VmRSS) and its high-water mark
(VmHWM) from /proc every 30 seconds.

What drives the peak
--------------------

With the C library's allocator, twelve threads, the route stage's memory climbs through the first
iteration and never comes back down:

::

    Completing 10% with 0 violations.
    elapsed time = 00:02:09, memory = 15850.97 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:04:23, memory = 28679.17 (MB).
    ...
  [INFO DRT-0267] cpu time = 04:50:03, elapsed time = 00:27:01, memory = 42223.91 (MB), peak = 44746.12 (MB)
    ...
  [INFO DRT-0267] cpu time = 14:35:44, elapsed time = 01:23:03, memory = 42402.32 (MB), peak = 47064.61 (MB)

Pin access peaks at 4.6 GB, so it is not the cause. The trials below changed one thing each.

.. list-table::
   :header-rows: 1
   :widths: 25 8 50 17

   * - Trial
     - Threads
     - What it showed
     - Peak
   * - C library, as in the flow
     - 12
     - memory held at 42 GB from the end of the first iteration on
     - 47.1 GB
   * - MALLOC_MMAP_THRESHOLD_=131072
     - 12
     - 16.6 and 29.2 GB at 10% and 20% of the first iteration, as without it (15.9 and 28.7)
     - stopped at 20%
   * - MALLOC_ARENA_MAX=2
     - 12
     - pin access three times slower, from lock contention on two arenas
     - stopped in pin access
   * - jemalloc (LD_PRELOAD)
     - 12
     - resident set rises during each batch of workers and falls to 4 to 9 GB when the batch ends; 0 violations and the same extracted slack
     - 42.8 GB (VmHWM 41.8)
   * - jemalloc
     - 8
     - the first two batches peak at 30.1 and 33.4 GB against 34.7 and 39.5 GB with twelve threads, but the first iteration ends at 39.9 GB against 41.4 GB, in 51 minutes against 37.5
     - 40.9 GB in the first iteration (VmHWM 39.9)

So the memory is not lost to fragmentation of large blocks, and the threads account for a
small part of it: a third fewer threads saved 1.5 GB and cost 36% more time. The router builds a batch of workers over the whole die, each holding its
region's routes until the batch is committed, and the peak follows the largest batch. With
jemalloc the memory of a finished batch goes back to the system, so the rest of the machine sees
4 to 9 GB between batches instead of 42 GB, but the largest batch still reaches 41.8 GB, over the
40 GB that the build must stay under.

The flow now runs the route and eco_route stages with jemalloc (flow/flow.mk), and the stage
stops with an error where the library is missing. With jemalloc and twelve threads the router's
result is the same as before: 0 violations after the last iteration, and setup -2.0 ps at SS and
hold -12.3 ps at SS and -10.9 ps at FF before the ECO.

Not yet tried: the guides (the global router's layer adjustment of 0.25 on M2 to M7, which sets how
much each net's guide covers) and the number of signal layers.

Why the ECO routes every net
----------------------------

The ECO repairs the routed database on its extracted parasitics: 842 new, moved or resized
instances and 1,671 nets whose pins changed. The detailed router then routes the whole design
again from the kept guides (eco_route, 1 hour 39 minutes). Two attempts to route only the touched
nets failed.

**Guides of untouched nets removed, new session.** The ECO left the touched nets without wires
and cleared the guides of the other 138,810 nets (odb's clearGuides), keeping their wires. The
router then read only the touched nets' guides and assigned tracks to those alone:

::

  [INFO DRT-0157] Number of guides:     11476
  [INFO DRT-0184] Done with 5296 vertical wires in 10 frboxes and 3800 horizontal wires in 8 frboxes.

against 1,321,313 guides and 635,104 and 447,897 wires in the route stage. Its first iteration of
search and repair still built workers over the whole die, reading every kept wire, and reached
only 10% in 9 minutes 19 seconds at 19.1 GB with eight threads (0 violations), no faster than
routing from scratch. It was stopped there, so its wirelength change was not measured.

**Repair and a second detailed route in the router's own session.** The route stage's session
routed the design, extracted it, repaired it (the same 842 instances) and called the router
again, as the flow scripts' own antenna repair does. The second call did not work from the first
one's state: it ran pin access again (10 minutes), read every net's guides and assigned tracks to
every net:

::

  [INFO DRT-0157] Number of guides:     1324952
  [INFO DRT-0184] Done with 636888 vertical wires in 10 frboxes and 448860 horizontal wires in 8 frboxes.

Its first iteration ran at the pace of a full route (10% in 2 minutes 17 seconds at 24 GB), and it
was stopped there.

So in this version of the router, a routed database handed to detailed_route is routed again
wherever a net has guides, in a new session or the same one, and every worker reads the whole
die's wiring.

**Untouched nets held as special wiring.** The third attempt keeps the router away from the
untouched nets by making them special. In a scratch session on the same routed database, the
ECO's repair ran as the eco stage does (the same 842 instances, 1,671 touched nets and 11,476
guides). Every other routed net was then marked special and its shapes were copied into special
wiring (138,186 nets, 2,863,778 shapes, the router's patches taken from the wire's own encoding),
with its regular wire left in place and its guides cleared for the run. After routing, the
special wiring is removed, the flag cleared and each net's wire compared with a checksum taken
before. On the routed database without a repair, that freeze and restore took 5.4 minutes and
2.2 GB and gave back all 138,186 wires unchanged; with one wire changed by hand it failed as it
should.

The router then kept to the touched nets. Pin access checked 192,855 pins (498,200 in the route
stage), track assignment laid only their wires, and the first iteration ran with no violation
at twice the full route's pace on a third of its threads:

::

  [INFO DRT-0184] Done with 5296 vertical wires in 10 frboxes and 3800 horizontal wires in 8 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:01:09, memory = 11663.19 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:01:09, memory = 11707.95 (MB).

Each session ran under a 14 GB limit of address space, with four threads, so as to leave room
for the route stage of another run, and both runs stopped on that limit in the first iteration (12.0 and
13.5 GB resident). The session held 6.6 GB before the router started, 4.8 GB of it timing data,
and the router's workers still cover the whole die, which added about 6.5 GB in the first fifth
of the iteration. A route-only session without the timing data could not be tried: the repaired
database written by write_db in that session could not be read back (read_db stopped with "out
of memory" under the limit, or ORD-0054 with a higher one), which was not explained. So this attempt
had no routed result.

The same script then ran without the limit on the sixth run's routed database (runs/route-sixth.rst),
with four threads, beside that run's own eco_route stage. Its repair matched the eco stage's (780
new, moved or resized instances), it touched 1,550 nets with 10,221 guides and froze 159,824
nets with 3,319,704 shapes. Pin access took 5 minutes and track assignment laid 4,699 and 3,449
wires. Then:

::

  [INFO DRT-0199]   Number of violations = 642.
  [INFO DRT-0267] cpu time = 01:15:50, elapsed time = 00:22:25, memory = 3348.75 (MB), peak = 30211.84 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      ...
      Completing 90% with 245 violations.
      elapsed time = 00:30:57, memory = 22202.75 (MB).

The first iteration took a sixth of the full route's processor time (1 h 16 min against 7 h
10 min), but the router still built its workers over the whole die in every iteration, and its
memory rose to 30.2 GB in the first and to 22 to 27 GB at each batch's end in the second, with
the process at 28.7 GB resident and 7.5 GB in swap. With the eco_route stage at 48 GB beside it
the machine ran out of swap, so the trial was stopped at 90% of the second iteration, with 245
markers left, to keep the rebuild's stage alive. It has no DRC-clean result and no slack, and
whether the markers left are between the new wires and the frozen shapes, which the router
cannot move, was not found. So holding the other nets as special wiring keeps the router's
work to the touched nets but not its memory, and each iteration still walks the whole die. The
script stayed in the scratch folder, and the ECO stays in two stages, eco and eco_route.

**Repair in place.** The fourth attempt routes nothing. Cells of one function and drive share
their layout and pins across the kit's three flavours, so the eco stage now first changes
flavours: a slower cell on a hold path, a faster driver for a slew miss. On the sixth run's
routed database this repaired 9 of its 10 hold misses and both slew misses, and left the head
of scan chain 5 at -16.1 ps, behind a port buffer already in the slowest flavour. With global
route's hold repaired to 8 ps and the scan_in ports to 40 ps more, the seventh run's routed
database missed hold at 6 endpoints by up to 1.1 ps, and 21 flavour changes in two rounds
repaired them and its 2 slew misses with every wire kept, so eco_route only extracted
(runs/route-seventh.rst). Where the flavours cannot repair a miss, the stage still falls back
to new cells and a second full route.

Stage times
-----------

The flow's stages now write their wall time and peak memory to build/flow/stages.tsv. The
rehearsal of commit c94b3b4 (synthesis to placement, eight threads, beside other jobs) took
18.4 minutes for synthesis, 0.7 for the floorplan, 5.9 for the power grid, 0.6 for scan
replacement, 3.8 for global placement, 4.8 for stitching and 15.3 for placement, none above
3.6 GB. Detailed routing took 1 hour 45 minutes on the same machine with jemalloc and 1 hour
23 minutes in the fifth run's trial with nothing beside it. A whole rebuild with its sign-off has
not been timed since the fifth run's 8 to 9 hours.
