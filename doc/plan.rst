Suhail-FSP plan
===============

Suhail-FSP is the free-space boundary polygonizer of an automotive camera vision SoC. It takes per-pixel segmentation labels from up to twelve cameras, marks each pixel drivable or not, traces the boundaries of the drivable regions row by row, and sends each region's outline and holes as simplified polygons. It is one flat block, ``fsp``, in ASAP7 at 800 MHz at the slow corner (SS, 0.63 V, 100 C), with three tracer lanes and nine SRAM macros (the lane count is the package parameter LANES, 3 or 4).

This page is the specification. The model in ``model/`` follows it, and the RTL and the model must agree on every output word. Ports, registers and word formats are in the interface page.

Data flow
---------

Labels arrive at the west edge on a 128-bit valid/ready stream, sixteen labels a beat. The shared ingress registers the beat, compares each label with the eight class IDs of the lane that owns the frame, and passes a 16-bit drivable mask to that lane. Each lane turns its frame into closed contours and simplifies them, and the shared egress sends whole frames in start-of-frame order on the 64-bit stream at the east edge.

============= ======== ===================================================================== =================================
Unit          Per      Function                                                              Storage
============= ======== ===================================================================== =================================
ingress       block    port flops, class match, camera map, lane binding, credits            beat FIFO, one snapshot per lane
extractor     lane     transitions of each row, one a cycle, in column order                 input and transition FIFOs
linker        lane     pairs boundary items, opens, continues, joins and closes chains       chain-end table (128x64), records
point store   lane     chain vertices as linked lists                                        2048x39 macro
simplifier    lane     Douglas-Peucker on each closed contour                                split stack (64x28 macro)
lane egress   lane     headers, kept vertices and the trailer of the lane's frame            output FIFO
egress        block    grants lanes whole frames in start-of-frame order                     order queue, skid buffer
control       block    APB registers, clock-domain crossings, reset synchronizers
BIST, TAP     block    March C- on every macro, IEEE 1149.1 access
============= ======== ===================================================================== =================================

The sustained rate is one beat a cycle within frames, while no lane sees more than one transition a cycle on average. A frame start needs a free lane, and a lane is freed only when its frame has been sent, so frames that end together can make the next start-of-frame wait.

Frames and configuration
------------------------

A frame is W columns by H rows, with W from 16 to 2048 in steps of 16 and H from 1 to 1024. Pixel (x, y) is drivable, d(x, y) = 1, when its label matches an enabled class ID. Pixels outside the frame are not drivable, so d(x, -1), d(x, H), d(-1, y) and d(W, y) are 0.

Each lane holds its own copy of the configuration (class IDs, enables, tolerance and frame size), taken in the cycle that the start-of-frame is accepted at the mask port. A start-of-frame that must wait for a lane keeps that configuration in its hold slot and binds with it. The ingress classifies each beat with the copy of the beat's lane, so a configuration write never changes a frame that has started.

Regions
-------

Drivable pixels form regions by 4-connectivity, which joins pixels that share an edge. Pixels that are not drivable form background components by 8-connectivity. The background component that touches the frame border is the outside. Each region has one outer contour, its boundary with the background around it, and one hole contour for each background component that it encloses.

The parent of a hole is the outer contour of the region that encloses it. The parent of an outer contour is the hole contour of the background component that surrounds the region, and an outer contour that lies in the outside has no parent.

Contour vertices lie at pixel corners. Corner (x, y) is the top-left corner of pixel (x, y), so x runs from 0 to W and y from 0 to H. The traced boundary of a contour has one vertex a line on each side of a region, so where a side steps from one column to another between two lines, it cuts the step diagonally instead of following the pixel edges. Straight runs of the traced boundary are then merged (see Chains and vertices), and the output lies within the tolerance of the traced boundary.

Tracing
-------

The frame is traced line by line. Line y is the horizontal line between row y - 1 and row y, for y from 0 to H. Line H is traced after the frame's last row, as if a row of pixels that are not drivable followed it.

A transition of row y is a column x where d(x - 1, y) differs from d(x, y). It is rising when d(x, y) = 1 and falling otherwise. The transitions of a row alternate, rising first. Each transition of row y - 1 is a chain end waiting at line y. The boundary items of line y are the chain ends of row y - 1 (previous items) and the transitions of row y (current items).

The items of a line are taken in column order, two at a time, and each pair makes one decision. Between the two items of a pair, d(x, y - 1) differs from d(x, y), so the pair bounds one stretch of horizontal boundary on line y. When a previous item and a current item share a column, the order depends on whether a pair is half taken:

- If no item of the next pair has been taken, the two items have the same direction and form a pair together.
- If one item has been taken, the falling one is taken first, whichever row it belongs to. The two regions that meet diagonally at that corner then stay apart, as 4-connectivity requires.

A decision is one of:

============= ================================= ======================================================================
Case          Pair                              Action
============= ================================= ======================================================================
continue      one previous, one current         the previous end's chain continues to the current transition
open          two current                       a new chain starts with both transitions as its ends
join          two previous of two chains        the two chains become one
close         two previous of one chain         the chain closes into a contour
============= ================================= ======================================================================

The items of a continue pair have the same direction, and the items of an open, join or close pair have opposite directions. The current transitions, with the chains that they now belong to, become the chain ends waiting at line y + 1.

Chains and vertices
-------------------

A chain is an open piece of a contour. It is a list of vertices from its head to its tail. The end made by a rising transition is the head, and takes new vertices at the front. The end made by a falling transition is the tail, and takes new vertices at the back. Every join or close therefore meets a tail with a head.

Each chain end adds one vertex a line, at its column on that line:

- An open adds (x1, y) and (x2, y), the columns of its two transitions, as the chain's head and tail vertices.
- A continue adds (xc, y), the current transition's column, at the chain end.
- A join or close adds (xh, y) at the head and (xt, y) at the tail, the columns of the two previous ends, and links the tail to the head. A join makes one chain whose head is the head of the chain that held the tail, and whose tail is the tail of the chain that held the head. A close makes a ring.

Every new vertex takes one word of the lane's point store. Words are counted from 0 for each frame and freed only when the frame has been sent.

Merging straight runs
~~~~~~~~~~~~~~~~~~~~~

A vertex a line would fill the point store on a long straight edge, so the vertex of a continue may replace the end's last vertex instead of taking a word. Each chain end keeps a merge window. Its last vertex is L, and K is the vertex before L, which stays in the chain. The new vertex N replaces L only when the chord from K to N passes within the bound b of every vertex that it replaces, L included, with the distance measured along the row. Otherwise N is new, and L becomes the next K. Vertices added by an open, a join or a close are always new, and a vertex added by an open is never replaced.

The bound is one pixel, or the tolerance T where T is smaller: b = min(T, 16) in 1/16 pixel, with T in 8.4 fixed point. At T = 0 the bound is 0, so only a vertex that lies exactly on the chord is replaced, and the output still passes through every traced vertex. Every vertex that merging drops lies within b of the chord that replaced it, and the simplifier works with T - b, so every vertex of the traced boundary lies within T of the output.

Offsets are counted from K, in columns and lines. L lies at (d, m), so the chord from K to L has a slope of d / m columns a line. A replaced vertex P at (p, j) allows the chord slopes s with 16 * p - b <= 16 * s * j <= 16 * p + b. The window is the set of slopes that every replaced vertex allows. Its lower edge is set by the replaced vertex A at (a, jA) with the largest (16 * a - b) / jA, and its upper edge by C at (c, jC) with the smallest (16 * c + b) / jC, so only A and C are kept.

A continue on line y puts N at column x, n = m + 1 lines from K, with e = d + x - L.x. N replaces L when every condition below holds, each comparison including equality:

==== ===================================================================== =====================================
Test Condition                                                             Reason
==== ===================================================================== =====================================
1    m >= 1                                                                the window is open
2    n <= 15                                                               row cap
3    -64 <= e <= 63                                                        e fits the table's d field
4    abs(16 * d * n - 16 * e * m) <= b * n                                 the chord passes within b of L
5    m = 1, or 16 * e * jA >= (16 * a - b) * n                             within b of A and every vertex below
6    m = 1, or 16 * e * jC <= (16 * c + b) * n                             within b of C and every vertex above
==== ===================================================================== =====================================

When N replaces L, L joins the replaced vertices at (d, m). For m = 1 it becomes both A and C. Otherwise it becomes A when (16 * d - b) * jA >= (16 * a - b) * m, and C when (16 * d + b) * jC <= (16 * c + b) * m, so on a tie the later vertex binds. Then m takes n and d takes e. When N is new, K moves to L, m becomes 1 and d becomes x - L.x, except that m becomes 0, which closes the window until the next new vertex, when x - L.x lies outside -64 to 63. An open writes both of its ends with m = 0. A join or a close ends two chain ends and changes no window of any other end, so the far ends of two joined chains keep theirs.

The row cap holds a merge to 15 lines from K, so a straight edge keeps one vertex every 15 lines. With the cap, A and C can be held in a few bits. Every replaced vertex lies within b of the chord from K to L, so a lies within one column of d * jA / m, in one of three columns, and two bits of a tell which. With f = floor(d * jA / m) - 1, rounded toward minus infinity, a = f + ((a mod 4 - f) mod 4), and c is found the same way. The division is by m from 2 to 15, of a product that is at most 896 in magnitude.

The chain-end table keeps each end in one 64-bit word, so the window travels with the end through the table, across each row swap and through the write-back:

======== ====== ============================================================================
Bits     Field  Contents
======== ====== ============================================================================
63:52    x      column of the end on its line, which is L.x
51       rising 1 for a head, made by a rising transition
50:45    chain  chain ID
44:34    addr   point-store word that holds L
33:23    link   next pointer of that word: the older vertex for a head, the reserved word for a tail
22:19    m      lines from K to L, 0 when the window is closed
18:12    d      L.x - K.x, two's complement
11:8     jA     lines from K to A, 0 when m < 2
7:6      a      a mod 4
5:2      jC     lines from K to C, 0 when m < 2
1:0      c      c mod 4
======== ====== ============================================================================

Here is an edge at half a pixel a line, traced at T = 1 pixel (b = 16). Its head opens at (10, 0) and takes columns 10, 11, 11, 12, 12 and 13 on lines 1 to 6. The window after each line is:

===== ========= ===================================== ==== ==== ====================== ======================
Line  N         Decision                              m    d    A at (a, jA), stored   C at (c, jC), stored
===== ========= ===================================== ==== ==== ====================== ======================
0     (10, 0)   open, new                             0
1     (10, 1)   new, since the window is closed       1    0
2     (11, 2)   test 4: abs(0 - 16) <= 32, replaces   2    1    (0, 1), a = 0          (0, 1), c = 0
3     (11, 3)   replaces                              3    1    (1, 2), a = 1          (1, 2), c = 1
4     (12, 4)   replaces                              4    2    (1, 3), a = 1          (1, 3), c = 1
5     (12, 5)   replaces                              5    2    (2, 4), a = 2          (1, 3), c = 1
6     (13, 6)   replaces                              6    3    (2, 4), a = 2          (2, 5), c = 2
===== ========= ===================================== ==== ==== ====================== ======================

On line 6, A is decoded from jA = 4 and the stored 2 as f = floor(2 * 4 / 5) - 1 = 0 and a = 0 + (2 - 0) mod 4 = 2. Test 4 gives abs(192 - 240) <= 96, test 5 gives 192 >= 96 and test 6 gives 144 <= 192. The edge runs on in the same way, and at line 16 the cap makes N new, so it keeps (10, 0), (17, 15), (25, 30) and so on. The equal-step overwrite that this rule replaces kept a word every line on the same edge.

The tests and the choice of A and C take a few products of an 8-bit offset and a 4-bit line count. The terms that do not depend on N are formed while the end is on its way from the table to the pair, so that the test result is ready with the pair, as the equal-step flag was. Decoding a and c takes two floor divisions by m, which do not fit one 1.25 ns cycle (2.3 ns for a divider and 1.5 ns for a reciprocal product at SS, synthesized alone), so the decode takes a register stage of its own after the table read. It multiplies d by round(64 * j / m) from a small table, which gives the exact floor whenever the vertex lies within one column of the chord. An end that goes from the decision straight back into the previous-row queue carries its decoded a and c with it.

The terms of the tests that do not depend on N (the slack floor(b * n / 16) and the limits of tests 5 and 6) are formed once, after the decode register for an end read from the table and from the merged window for an end that goes straight back, and travel with the end through the previous-row queue in 31 bits. The merge stage then keeps only the three products of the step with m, jA and jC and their compares.

The flow's synthesis of the RTL with the window (commit c94b3b4, the rehearsal before the clean rebuild) counted 153,666 cells against 133,086 without it, 20,580 more, or about 6,900 a lane:

=================================================================== ===========
Logic, lane 0                                                       Cells
=================================================================== ===========
window test and the choice of A and C (fsp_linker_window)            1,985
terms formed ahead of the test (fsp_linker_limits)                   1,448
two decoders (fsp_linker_decode)                                     1,104
linker's own logic, with the wider word and the carried terms        2,051
previous-row queue                                                   211
simplifier, which now takes T - b from a register                    -258
total                                                                6,541
=================================================================== ===========

The window costs about three times its first estimate, since its products and compares are built for speed and its carried terms sit in flops. The table word keeps its width, with no spare bit.

Contours
--------

A close ends a contour. Its type follows from the closing pair: when the head comes first in column order, drivable pixels lie above the pair and the contour is an outer contour; when the tail comes first, the contour is a hole. Contours are numbered in close order from 0, over the lines from top to bottom and, within a line, in column order. This number is the contour ID.

The ring of a contour starts at v0, the head vertex added by its close, and follows the list from head to tail and back to v0. An outer contour runs up its left side, along its top to the right and down its right side, which is clockwise on the image with y pointing down. A hole runs counterclockwise.

Parents are final only at the end of the frame, because a contour can still join another after one of its holes has closed. Holes always close before their parents, so a parent's contour ID is always larger than its child's.

Capacities and overflow
-----------------------

============================ =========
Resource                     Capacity
============================ =========
chain ends waiting at a line 64
chains opened in a frame     64
point-store words a frame    2048
split-stack entries          64
============================ =========

A frame overflows when a row has more than 64 transitions, when it opens a 65th chain, or when it needs a 2049th word. A region whose two sides bend at every row of a full-height frame needs 2 x 1025 words, so it overflows on its own. At T = 0 only exactly straight runs merge (vertical edges and slopes of a whole number of pixels a line), so a full-height region with vertical sides takes 142 words there too. A region bounded by two straight edges at any slope up to 4 pixels a line needs at most 142 words at T of one pixel or more, within one eighth of the store. Each of its sides keeps the open vertex, a vertex every 15 lines up to line 1020, the vertex of line 1023 and the close vertex, 71 in all. Below one pixel the bound shrinks with T, and the count depends on the slope: at T = 0.5 an edge at a third of a pixel a line keeps two vertices every six lines, about 690 words for a full-height road. After an overflow the lane stops recording, takes the rest of the frame's beats at full rate, and sends only the trailer with the overflow flag set. The lane finds an overflow as it works through the rows behind the port, and a truncate stops that work at once. A frame that is truncated after its lane has found the overflow sends a trailer with both flags set, and a frame truncated before that carries the truncated flag alone and is not counted in OVERFLOW_FRAMES.

Simplification
--------------

Each closed contour is simplified by Douglas-Peucker against t = T - b, the part of the tolerance that merging has not spent, in 8.4 fixed point (t = 0 for T up to one pixel, since b = min(T, 16)). The ring's vertices are v0 to v(n-1) in ring order, as merging left them. The result is a set of kept vertices, sent in ring order from v0.

The first split keeps v0 and vk, the vertex farthest from v0 by squared distance, the first in ring order on a tie. The ring then splits into two segments: v0 to vk, and vk to v0 across the end of the ring.

A segment from a = vi to b = vj (where vj may be v0, reached by wrapping) has the interior vertices between them in ring order. A segment with no interior vertex is finished. Otherwise, for each interior vertex p, with dx = bx - ax, dy = by - ay, px = p.x - ax, py = p.y - ay:

===================================== ===================================================
Condition                             Measure m(p)
===================================== ===================================================
L2 = dx*dx + dy*dy = 0                px*px + py*py
dx*px + dy*py <= 0                    (px*px + py*py) * L2
dx*px + dy*py >= L2                   ((p.x - bx)^2 + (p.y - by)^2) * L2
otherwise                             (dx*py - dy*px)^2
===================================== ===================================================

m(p) is the squared distance from p to the segment, times L2 (or times 1 when L2 = 0), so it is exact in integers. The vertex with the largest m(p), the first in ring order on a tie, is kept when m(p) * 256 > t * t * S, where S = L2, or 1 when L2 = 0. A vertex beyond an end of the segment is therefore measured to that end and not to the infinite line.

Segments wait on a stack of 64 entries, and the last one pushed is taken next. A segment is pushed only when it has an interior vertex. The first split pushes vk to v0 and then v0 to vk. A kept vertex m in the segment a to b pushes m to b and then a to m. When those pushes would take the stack past 64 entries, counted after a to b has been taken off it, every interior vertex of a to b is kept instead and nothing is pushed, so the result never lies outside the tolerance.

The simplifier measures one vertex every three cycles, since each read of the point store waits for the previous one's next pointer, and adds about 14 cycles a segment and 10 a pop. The worst case is a ring in which every split keeps a vertex next to an end of its segment, so that each segment is one vertex shorter than the one before. A ring of n vertices then takes about n * n / 2 measurements, and never more than 1.5 * n * n + 20 * n core cycles. At T = 0 a side that steps one column out and back at every line comes close to that bound. A frame's contours hold at most 2048 vertices, and contours that close on the last line are simplified after the frame's last row, so a lane can stay busy for up to 6.3 million cycles (7.9 ms) after the last row, and then for as long as the frame takes to send.

Output
------

When a lane has linked its last line and simplified its last contour, it sends, for each contour in ID order, a header (ID, hole flag, parent, kept vertex count, camera, frame number) and the kept vertices, and then the trailer (camera, frame number, contour count, overflow and truncated flags). The egress grants lanes whole frames in the order of their start-of-frame beats, from a queue written at each binding, so frames of one camera never leave out of order.

Ingress and lanes
-----------------

The ingress keeps a twelve-entry camera map. A start-of-frame binds its camera to a free lane, sends the lane the frame's settings (camera, frame number, tolerance, size) and appends the lane to the egress order queue. A frame is open from its start-of-frame until its last row has been received or it is truncated. For the stall rule, a truncated frame counts as having received its last row. The rules for invalid cameras, restarts, frames that find no lane and dropped beats are given in the interface page.

The stall rule at a start-of-frame that finds no lane is what keeps the port from deadlocking. A lane is freed only after its frame has been sent, and frames are sent in start-of-frame order, so only the frame at the head of the order queue is sure to free its lane without further input. The ingress therefore waits only when that frame has received its last row, and drops the new frame otherwise.

The dispatch bus to each lane is registered at the lane boundary, and flow control is by credits, so no ready signal crosses the die in one cycle. mask_ready comes straight from a flop.

Each lane has a clock gate. Its enable is the lane's activity, the core reset or a running BIST, so a lane is clocked whenever it must be reset or tested.

Clocks, resets and modes
------------------------

============ =================== ============================
Clock        Period (functional) Domain
============ =================== ============================
core_clk     1.25 ns             ingress, lanes, egress, BIST
apb_clk      5 ns                APB registers
tck          20 ns               TAP
============ =================== ============================

The three clocks are asynchronous to each other. The configuration crosses from APB to core as a held word under a four-phase request and acknowledge. The core returns a synchronized "configured" level, which its own reset clears, and the APB side sends the whole word again whenever that level is low, after its own reset, and after each register write. Status returns by the same scheme in the other direction. The BIST start crosses from tck to core as a synchronized level, and the results return qualified by a synchronized done.

========== ============ ============================ ====================================================================================
Reset      Port         Minimum length               What a reset of this domain alone does
========== ============ ============================ ====================================================================================
core       core_rst_n   8 core_clk cycles            clears the ingress, lanes, egress, counters and BIST; mask_ready stays low until the
                                                     configuration is sent again, and poly_tvalid falls, so a frame on the stream ends
                                                     without its trailer
APB        apb_rst_n    4 apb_clk cycles             returns the registers to their reset values and sends them to the core, so frames
                                                     started afterwards use the reset configuration
TAP        trst_n       one tck cycle                resets the TAP to IDCODE and clears the BIST start, which ends a running BIST
========== ============ ============================ ====================================================================================

Every register but the reset synchronizers, the TAP's and the two held crossing words uses a synchronous reset from its domain's synchronizer, which asserts at once and releases after two clock edges. The held words have no reset because the other side may still be loading them when a reset arrives, and they are read only under the handshake. The lengths above cover the synchronizer and two further edges at every lane. Every handshake between domains returns to idle when either side is reset.

========= ========= ==================== ==================== ============================================
Mode      core_clk  apb_clk              tck                  Held by case analysis
========= ========= ==================== ==================== ============================================
func      1.25 ns   5 ns                 20 ns                test_mode 0, scan_en 0, BIST select 0
shift     10 ns     10 ns, with core_clk 10 ns, with core_clk test_mode 1, scan_en 1
capture   1.25 ns   5 ns                 20 ns                test_mode 1, scan_en 0
bist      1.25 ns   5 ns                 20 ns                test_mode 0, scan_en 0, BIST select 1
========= ========= ==================== ==================== ============================================

BIST
----

BIST is started from the TAP. From the Update-DR that sets start, the core holds mask_ready low, lets the egress finish the frame that it is sending, and ends every open frame with a truncated trailer. When every lane is free, the March C- controller takes all macros at once. The run ends when done rises, or earlier when start is cleared by an update or a TAP reset. The lanes and the camera map are then cleared as a core reset clears them, and mask_ready can rise, although start stays set after done until the TAP clears it. Frame numbers and counters continue across a run. A run that a core reset cuts starts again after the reset while start is still set, and a core reset after done starts a new run in the same way. The test note gives the sequence and the data register.

A run that ends before its March can find frames that wait for the stream. The egress then starts no new frame, and the clear waits until the egress has taken the last word of the frame that it has begun. That is the frame on the stream, or the one after it when that frame's first word already waits behind the last word of the frame on the stream, and the wait lasts as long as poly_tready keeps the stream stalled. The clear drops every other held frame whole, with its place in the output order, so the stream carries only whole frames in start-of-frame order across the run's end.

Test structures
---------------

Every flop is a scan flop except those with an asynchronous reset, which are the reset synchronizers and the TAP's registers other than its two synchronizers. Because the reset synchronizers are not scanned, test_mode connects each reset pin straight to its domain. scan_en drives the test enable of each lane's clock gate. The sixteen chains are stitched after global placement in placement order and balanced within two flops. Each starts and ends on a core_clk flop and never ends on the first stage of a synchronizer. Where a chain changes clock domain it passes through a lockup latch, clocked by the launching flop's clock and open while that clock is low, so the bit holds for half a cycle after the launching edge.

In shift mode one tester clock drives core_clk, apb_clk and tck. The TAP's done synchronizer is made of scan flops, so tck must pulse with the other two, and the shift constraints time the three clocks as one, with full setup and hold checks on the scan hops between them. In capture mode the clocks keep their functional periods, and a path from one domain into another is timed only as a crossing (one core period, no hold check). A pattern must therefore mask any flop that captures from another domain.

While the BIST select is high, every SRAM wrapper takes its address, data and controls from the March controller. The controller drives all wrappers with the same operation, address and data bit, and the bit is repeated over the word. A wrapper acts only on addresses below its depth (2048, 128 or 64), compares its own read data at its read-data register, and sets a sticky fail flag on a mismatch. The two-port chain-end table is written through its write port and read through its read port in every element. The flags are cleared when a run starts and by the core reset, but not by the lane clear that ends a run, so they hold until the TAP reads them. Because the core reset clears them at its first core edge, the TAP takes that reset through a synchronizer of its own on tck, which masks done from the moment the reset is asserted.

Size
----

The requirement estimates about 50,000 placed instances with four lanes. The first full synthesis counted 170,506 cells with four lanes and 130,456 with three, about three times the estimate, so LANES is 3 and the block has nine macros. The planned size was about 150,000 placed instances with taps, or about 120,000 cells in sign-off's count, which leaves out buffers and ties, and the slope window (below) adds about 20,000. Nothing is padded or cut to meet either figure, and the locked cell ceiling stays as it is (sign-off's size check allows 1.5 times it).

The count by unit comes from the synthesis statistics of the flow (Yosys with the flow's ASAP7 mapping, hierarchy kept, RTL of the fifth routed run). A lane's figures are lane 0's. The other two lanes differ by up to 500 cells in the linker and the simplifier, since each copy is mapped on its own, and the total is the tool's own count of the whole hierarchy.

============================== ======== ========= ========
Unit                           Per      Cells     Flops
============================== ======== ========= ========
linker records                 lane     16,059    2,387
linker with its two queues     lane     8,063     1,116
simplifier with measure        lane     7,989     654
extractor                      lane     3,652     636
SRAM wrappers                  lane     1,073     320
lane egress                    lane     952       145
point store and lane glue      lane     680       127
ingress                        block    11,551    1,732
APB registers and crossings    block    3,352     622
egress                         block    1,088     141
BIST controller                block    319       29
TAP                            block    292       61
reset synchronizers, top       block    33        4
total, three lanes                      133,086   18,744
============================== ======== ========= ========

The linker's records are the largest item: chain aliases, left neighbours, contour heads, types and parents, 64 entries each, held in flip-flops with their read multiplexers, since a lane has no fourth memory. The estimate in the requirement assumed them in memory.

From synthesis to the placed block the count grows by the cells that the flow adds. In the fifth routed run's final database (148,289 instances) these were 8,169 tap cells, 725 clock-tree buffers, 3,366 hold buffers, 2,048 buffers from timing and slew repair, and 547 tie cells, beside the 9 macros and 133,425 other cells: the 133,086 of synthesis, with the scan stage's lockup latches and buffers whose names do not tell which stage added them. The slope window adds 20,580 cells at synthesis (section Merging straight runs), so with it the planned size is about 170,000 placed instances with taps, or about 140,000 in sign-off's count.

Floorplan and clocking
----------------------

The lanes stand as columns from west to east in lane order, because data enters at the west edge and leaves at the east edge. Each point macro (20.3 by 166.6 um) stands in R0 at the east side of its lane's column, flush with the north edge of the core, with its pins on its west edge facing its own lane's logic. The chain-end table (8.4 by 33.6 um) and the split stack (14.6 by 6.0 um) stand at the west side of the column, mirrored so that their pins face east into the same logic. A 16 um strip along the west edge is kept for the ingress and a 12 um strip along the east edge for the egress, and the APB registers, crossings, BIST controller and TAP use the band along the south edge, under the macros. Macros block M1 to M4 only, so the dispatch and egress buses cross them on M5 to M7.

=================== ===================================================
Layer               Use
=================== ===================================================
M1, M2              rails
M3 to M7            signals and clocks, with M5, M6 and M7 power straps
M8, M9              power mesh only
=================== ===================================================

The outline follows from the first synthesis with three lanes: 19,370 um2 of standard cells and 11,270 um2 of macros at 53% starting utilization give a core of about 57,800 um2. With an aspect of 1.2, under the limit of 1.4, the die is 258.4 by 215.7 um.

The mask port has the tightest budget. An input arrives 815 ps after the mean clock edge, so with 30 ps of uncertainty 1250 - 815 - 30 = 405 ps remain for the input buffer, the wire and the first flop's setup, less the port flop's offset from the mean arrival. The 136 port flops are therefore fixed within 10 um of their pins before placement, with only an input buffer ahead of them, and the class match happens in the next stage. mask_ready leaves a flop with the same 405 ps. The polygon outputs have 1250 - 560 - 30 = 660 ps from their flops, and poly_tready 720 ps to the skid buffer's select.

The macros' clock pins are to hang on the tree about 40 ps ahead of their pin flops, which gives the macros' 50 ps of input hold (55 ps with the 10% derate) its margin without a buffer on every input. The same 40 ps add to the read path, whose budget is the macro's 218 ps access times 1.1, or 240 ps, then wire and setup into the read-data register at the pins. Skew among the core domain's flops must stay under 80 ps, and the port flops within 30 ps of the mean arrival.
