Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second round of cases came later from a reading of the plan, with nothing run. Each row gives the failing case, its severity, the answer and the test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench, and cases named in brackets are files under ``tests/cases``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 1
     - Every lane holds an open frame and another camera starts a frame. The ingress waits for a lane that can only be freed by rows queued behind the waiting beat, so the port deadlocks. A camera that restarts an open frame does the same.
     - high
     - A start-of-frame that finds no lane waits only while the frame at the head of the output order has received its last row, and is dropped and counted otherwise. A restart ends the open frame as truncated.
     - the run of [lanes_plus_one] (LANES + 1 interleaved cameras) and [restart]
   * - 2
     - The lane-count rule, applied to the plan's estimates, picks three lanes and nine macros.
     - high
     - Partly accepted. The rule stands and is decided by the first synthesis. Everything follows ``LANES``.
     - the first synthesis: 170,506 cells with four lanes and 130,456 with three, so three lanes (runs/)
   * - 3
     - A region that splits into two legs meets two list heads at the join, so no single splice closes the ring.
     - high
     - Chains are oriented by boundary direction, so a join or close always meets a tail with a head.
     - [shapes] (split legs, hole entered from below), the random-mask runs against the model, and the model's own ring checks
   * - 4
     - Two staircase corners per row overflow the point store, and a continue needs two writes a cycle.
     - high
     - One vertex a line per chain end, overwritten in place on the same column step, and frames of at most 1024 rows.
     - [trapezoid] (2048 words that fit, then 2049 that overflow)
   * - 5
     - A row-end event and the row turnaround cost cycles, so one transition a beat runs at 0.70 to 0.76 beats a cycle.
     - high
     - Each decision takes two items, the row end rides on the last item, and the table prefetch crosses the line change with forwarding.
     - ``test=workload`` at 32, 256 and 2048 pixels wide, 99.9% of a beat a cycle
   * - 6
     - Frames of one camera leave out of order when an empty frame follows a dense one.
     - high
     - The egress grants whole frames in start-of-frame order, and headers and trailers carry a per-camera frame number.
     - [empty_after_dense] with poly_tready held low while all lanes finish, and the frame-number check on every run
   * - 7
     - A core reset alone after an even number of writes leaves the core without configuration, since a toggle has returned to its old value.
     - high
     - A four-phase handshake with a "configured" level that the core reset clears, and the APB side sends again whenever it is low.
     - ``test=resets`` (each reset alone after an even and an odd number of writes) and ``test=reset_sweep`` (each cycle of the handshake)
   * - 8
     - The lane clock gate is closed during reset and during BIST, so lane state is never reset and the macros are never tested.
     - high
     - The gate's enable includes the core reset and a running BIST.
     - ``test=bist_fault`` (one macro's fail bit alone), the four-state reset simulation and BIST through the TAP with a forced fault, both on the netlist (``make netlist-reset``, ``make netlist-bist``)
   * - 9
     - BIST taken while frames are in flight sends March data as vertices and leaves lanes stuck.
     - medium
     - BIST entry holds mask_ready low, finishes the frame on the stream and truncates open frames. Its exit clears the lanes and the camera map.
     - ``test=bist`` (BIST started mid-frame, TAP reset mid-BIST, then frames checked against the model)
   * - 10
     - SRAM power is counted twice in the drop analysis, once from the Liberty files and once from the estimates.
     - medium
     - The flow gives sign-off run-time copies of the macros' Liberty files with power removed.
     - the sign-off power report, with the Liberty copies written by flow/macro_lib.py
   * - 11
     - Four frames that end together make the next four start-of-frames wait for four sends in series.
     - medium
     - Not changed. The rate is claimed within frames, and a frame start needs a free lane.
     - ``test=workload`` (the rate within frames)
   * - 12
     - Every SRAM input misses hold without buffers.
     - medium
     - The macros' clock pins are clocked about 40 ps ahead of their pin flops, and the table's write mask is tied off.
     - fast-corner hold at the SRAM inputs and the count of hold buffers on them (tests/check_macro_hold.py): met with no buffer on any SRAM input in the fifth routed run, although the clock pins land less far ahead than planned (pending row sram_clock_hooks)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 1
     - With a waiting start-of-frame and in-order egress, a lane that has its last row cannot send before the head frame, which waits for rows behind the stalled beat.
     - high
     - The wait rule looks at the frame at the head of the output order, not at any lane.
     - [lanes_plus_one]
   * - 2
     - A configuration write taken at another camera's start-of-frame changes the classes of frames already open in other lanes.
     - high
     - Each lane keeps its own configuration copy, taken at its frame's start, and the ingress classifies with the beat's lane copy.
     - [config_between_frames] and [class_neighbours]
   * - 3
     - After a core reset alone, a frame is accepted before the configuration has returned, and is traced with cleared classes and size.
     - medium
     - mask_ready stays low after a core reset until the configuration has been loaded again.
     - ``test=resets`` (mask_ready held low after a core reset until the configuration is back)
   * - 4
     - Straight edges at half-pixel slope step 0, 1, 0, 1, so no vertex is overwritten and a full-height road overflows the point store.
     - high
     - Open. The overwrite rule merges only equal steps, so such an edge takes a word a line. The specification states the capacity and the overflow outcome.
     - listed as open in the README
   * - 5
     - With a fixed order for a previous end and a current transition in the same column, diagonal contact joins regions in one direction and separates them in the other.
     - high
     - Drivable pixels are 4-connected, and when a pair is half taken the falling item is taken first.
     - [shapes] (both diagonal directions)
   * - 6
     - Distance to the infinite line drops a vertex that lies far beyond the segment's end.
     - high
     - The measure is the distance to the segment, exact in integers.
     - [shapes] and [config_between_frames] (row 0 [0,200), row 1 [100,102), tolerance 4.0) and the model's own tests

Revision after the first full pass
----------------------------------

The plan's revision after the first full pass (planned size, straight edges at any slope, the SRAM clock hook tolerance) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 1
     - The locked cell ceiling of 100,000 stands against about 120,000 planned cells, and the outline is still given as 235 by 200 um for four lanes.
     - high
     - Partly wrong. Sign-off's size check allows 1.5 times the ceiling, and the fifth routed run passed it with 119,460 cells. The outline sentence was stale, since the floorplan script sizes the outline from the netlist, and the plan now gives the three-lane outline of 258.4 by 215.7 um.
     - sign-off's size check and the floorplan check on the clean rebuild
   * - 2
     - A half-pixel merge bound keeps two vertices every six lines on an edge at a third of a pixel a line, about 690 words for a full-height road against 256. A one-pixel bound with merging turned off below it overflows at a tolerance of 15/16 pixel on a half-pixel road that a tolerance of one pixel reduces to eight vertices.
     - high
     - The bound is one pixel, or the tolerance where that is smaller, and the simplifier works with the rest. The one-eighth rule holds from a tolerance of one pixel. This also answers the second round's finding 4.
     - the 1024-row road cases at slopes 1/2, 1/3, 2/5, 3/2 and 4, at tolerances of 0.5 and 1 pixel, with their point-store use
   * - 3
     - An edge at slope 1/2 turns to slope 1. After a merge up to (2, 4) the equal-step rule overwrites (2, 4) with (3, 5), (4, 6) and onward without a window test, and at (10, 12) the dropped vertex lies 1.02 pixels off the segment.
     - high
     - The window test replaces the equal-step overwrite, so no vertex is replaced without it.
     - a slope turn at each phase of the step pattern against the model, with the output's distance to the traced boundary checked
   * - 4
     - Column, last-vertex address and chain ID take 29 bits, and an uncapped window with its kept vertex takes 51 or more. Reading the kept vertex from the point store instead would need a second access a cycle.
     - high
     - The window state lives in the chain-end word, and a merge is capped at a number of lines so that it fits. The specification gives the word layout and the cap of 15 lines.
     - the road cases above within one eighth of the store, and the window state across the row swap and the five-cycle write-back in the random runs against the model
   * - 5
     - A hook 20 ps early at SS is about 9 ps early at FF, against about 18 ps needed at FF, so the low end of the hook tolerance fails SRAM input hold.
     - medium
     - Not accepted for this design as measured. The fifth routed run meets hold at every SRAM input at FF in every mode, worst +7.4 ps, with no hold buffer on any SRAM input path, while its latest hook arrives 8.3 ps after the mean of its pin flops at SS and 6.1 ps after it at FF (own clock check on its final database with sign-off's extraction). The hook target is set at SS, where the tree is built, and the hold check at FF remains the test.
     - SRAM-input hold at FF, with the count of hold buffers on macro inputs, on the clean rebuild

Review of the slope window
--------------------------

The merge window that replaced the equal-step overwrite (plan, sections Chains and vertices, Capacities and overflow and Simplification, and the TOLERANCE register) was reviewed against the revision's findings 2 to 4 above. The cases were worked by hand and with the reference model, and the decode and the window test were synthesized alone (yosys with abc at -D 1250, ASAP7 SS libraries) and timed with OpenSTA, from register to register without wire. These cases showed no fault: an error exactly at the bound (K (0, 0), L (0, 1), N (2, 2) gives abs(0 - 32) <= 32, so L is dropped one pixel from the chord along the row, and 3,200 random frames at eight tolerances left no traced vertex farther than T from the output), windows carried across an open, a join and a close, slope turns from 1/2 to 1 and from 1/3 to 0 at every phase (worst error along the row exactly one pixel at T = 1), the 2-bit recovery of a and c over 2.4 million random window steps (largest magnitude of d * jA 854, within the stated 896), the word layout (64 bits exactly, every field wide enough at slopes up to 4 pixels a line), and the one-eighth rule (142 words at 1/2, 1/3, 2/5 and 3/2, and 72 words for a road at slope 4, which leaves a 2048-column frame after 505 rows). Tests 4 to 6 time at 892 ps with LVT cells, so they fit a cycle ahead of the decision, as the equal-step flag does. The RTL does not yet carry the window, so no testbench run covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 1
     - At T = 0 a 1024-row road with vertical sides needs 2 x 1025 = 2,050 words and overflows, so the frame sends no polygon. The equal-step rule that was replaced kept 6 words for it, and at T = 1/16 pixel the window keeps 142. Merging with b = 0 drops only vertices that lie exactly on the chord, which the simplifier at t = 0 drops anyway. With test 1 reduced to m >= 1 and the window left open at b = 0, the model keeps 142 words for the road and gave the same output polygons at T = 0 on 1,246 random contours, with no traced vertex off the output. The rule follows the revision's decision that a tolerance of 0 merges nothing, so that decision is reopened with it.
     - medium
     - Fixed in the specification and the model: test 1 is now m >= 1, so at T = 0 a vertex that lies exactly on the chord is replaced, and the output still passes through every traced vertex.
     - the model's test_tolerance_zero_merges_only_collinear_vertices and the bench case tolerance_zero
   * - 2
     - For T up to one pixel the simplifier gets t = 0, so every vertex left at the 15-line cap reaches the output unless it happens to be collinear. At the reset tolerance of one pixel a 400-row road at slope 1/2 or 3/2 now gives 58 output vertices, where the specification before the change gave 4 and 5, and a 1024-row road at slope 1/2 gives 142. At a tolerance of 1.5 pixels the same 1024-row road gives 7. The polygon stays within T, but straight edges are no longer simplified at the default setting, and the specification states this only through t = 0.
     - medium
     - Not changed, since a smaller bound brings back finding 2 of the revision. Merging spends up to one pixel, so Douglas-Peucker reduces straight edges only above a tolerance of one pixel. The interface page states this beside the TOLERANCE register.
     - model traces of the straight roads at T = 1, 1.5 and 2 pixels, counting output vertices
   * - 3
     - Decoding a or c takes one product and a floor division by m before the test terms can be formed. Alone, a divider form maps to 456 cells and takes 2.32 ns at SS with LVT cells, and a reciprocal form to 909 cells and 1.48 ns, both over the 1.25 ns cycle. Forming the terms "as the end leaves the table" therefore adds at least one stage to the table read, which lands three cycles after issue today, and the queue's room check and depth must follow. Ends that reach the queue straight from the decision stage, while the table holds nothing unread, need their terms formed in that stage, which the specification does not mention.
     - medium
     - Fixed in the specification: the decode takes a stage of its own in the table read, and an end that goes from the decision straight back into the previous-row queue carries its decoded a and c.
     - none yet, since the RTL does not carry the window
   * - 4
     - The cost table leaves out the 9 bits by which the chain-end word grows (55 to 64), and every copy of the word grows with it. The linker synthesized alone with its word 9 bits wider has 19,846 cells against 19,495 (99 more flops, so 11 copies), about 350 cells a lane. Decoded a and c, 16 bits held in six queue entries and two pair ends, take 128 flops before their multiplexers, against 150 cells estimated, and the two decodes of finding 3 take 900 cells or more against 600.
     - low
     - Fixed in the specification, whose estimate is now 2,400 cells a lane, about 7,200 for three lanes, within sign-off's size margin.
     - the first synthesis with the window in the RTL
