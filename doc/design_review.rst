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
