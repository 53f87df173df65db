Suhail-FSP interface
====================

Suhail-FSP takes segmentation labels on the mask port, sends polygons on the polygon stream, and is programmed over APB. This page gives everything that can be seen at the ports, fully enough to build a testbench from. The algorithm that turns masks into polygons is in the plan, under Tracing and Simplification.

Ports
-----

Every input is registered before it is used, except the clocks and resets. Every output comes from a flop.

=============== ===== ======= ======== =====================================================
Port            Dir   Width   Clock    Function
=============== ===== ======= ======== =====================================================
core_clk        in    1                core clock, 800 MHz
core_rst_n      in    1                core reset, asynchronous assertion, active low
apb_clk         in    1                APB clock, 200 MHz
apb_rst_n       in    1                APB reset, asynchronous assertion, active low
mask_valid      in    1       core_clk beat valid
mask_ready      out   1       core_clk beat accepted when high with mask_valid
mask_labels     in    128     core_clk sixteen 8-bit labels, label i in bits 8i+7 to 8i
mask_camera     in    4       core_clk camera, 0 to 11
mask_sof        in    1       core_clk first beat of a frame
mask_eor        in    1       core_clk last beat of a row
poly_tvalid     out   1       core_clk AXI4-Stream valid
poly_tready     in    1       core_clk AXI4-Stream ready
poly_tdata      out   64      core_clk stream word
poly_tlast      out   1       core_clk high on the frame trailer
apb_psel        in    1       apb_clk  APB4 select
apb_penable     in    1       apb_clk  APB4 enable
apb_pwrite      in    1       apb_clk  APB4 write
apb_paddr       in    12      apb_clk  byte address, bits 1 and 0 ignored
apb_pwdata      in    32      apb_clk  write data
apb_pstrb       in    4       apb_clk  byte strobes
apb_pprot       in    3       apb_clk  ignored
apb_prdata      out   32      apb_clk  read data
apb_pready      out   1       apb_clk  ready, after one wait state
apb_pslverr     out   1       apb_clk  error
scan_en         in    1                scan shift enable
test_mode       in    1                test mode, held high for scan
scan_in         in    16               scan chain inputs
scan_out        out   16               scan chain outputs
tck             in    1                JTAG clock, 50 MHz
tms             in    1       tck      JTAG mode select
tdi             in    1       tck      JTAG data in
tdo             out   1       tck      JTAG data out, changes on the falling edge
trst_n          in    1                JTAG reset, asynchronous, active low
=============== ===== ======= ======== =====================================================

In functional use, scan_en and test_mode are held low and scan_in is ignored.

Mask port
---------

A beat is transferred at a rising edge of core_clk where mask_valid and mask_ready are both high. A beat carries sixteen pixels of one row of one camera's frame. Pixel i of a beat (bits 8i+7 to 8i) lies in column 16b + i, where b counts the beats of the row from 0. A pixel is drivable when its label equals one of the eight class IDs whose enable bit is set.

A frame is a sequence of rows, and a row is a sequence of beats whose last beat has mask_eor high. The first beat of a frame has mask_sof high. The frame size is taken from FRAME_SIZE at the start of the frame: W = 16 (BEATS + 1) columns and H = ROWS + 1 rows. A row that delivers fewer than W/16 beats is completed with pixels that are not drivable, and beats past W/16 in a row are ignored. The frame ends with the H-th mask_eor. Beats of up to twelve cameras may interleave at any granularity, since each beat names its camera.

The ingress binds each frame to a free tracer lane at its start-of-frame. The following beats are not traced, and are counted in DROPPED_BEATS:

- a beat whose camera is 12 to 15,
- a beat of a camera that has no open frame (no start-of-frame yet, or after its frame's last row),
- every beat of a dropped frame.

A start-of-frame for a camera whose frame is still open ends that frame as truncated, and then starts the new frame as usual. A start-of-frame that finds no free lane waits, with mask_ready low, only while the frame at the head of the output order has received its last row, since that frame will then be sent and its lane freed without further input. Otherwise the new frame is dropped at full rate, counted in DROPPED_FRAMES, and its beats are counted as dropped. Every start-of-frame of a valid camera advances that camera's frame number, dropped or not, so a gap in the frame numbers shows a drop. The first frame of each camera after a core reset has number 0. Beats past W/16 in a row belong to the frame and are not counted as dropped.

mask_ready is low while the core reset is asserted, from the end of the core reset until the configuration has been loaded from the APB side, while BIST is requested or running (from the Update-DR that sets start until done rises or start is cleared), while the beat buffer cannot take every beat that may still be in flight, and while a start-of-frame waits for a lane. A beat presented while mask_ready is low is not transferred and is not counted.

Polygon stream
--------------

The stream follows AXI4-Stream. Once poly_tvalid is high, poly_tdata and poly_tlast hold until the word is taken with poly_tready high. Frames leave whole and in the order of their start-of-frame beats over all cameras. Frames that were dropped produce nothing. For each frame the stream carries, for each contour in close order, a header word and then the contour's kept vertices, and last a trailer word with poly_tlast high. A frame that overflowed or was truncated carries only its trailer, with a contour count of 0.

Word type in bits 63 and 62:

===== ==========
Code  Word
===== ==========
00    vertex
01    contour header
10    frame trailer
===== ==========

Contour header:

======== ==================================================
Bits     Field
======== ==================================================
63:62    01
61       hole, 1 for a hole and 0 for an outer contour
60       has parent
59:54    contour ID, the contour's index in close order
53:48    parent's contour ID, 0 when there is no parent
47:36    kept vertex count
35:32    camera
31:16    frame number
15:0     0
======== ==================================================

Vertex, in pixel-corner coordinates from 0 to W and 0 to H:

======== ==========
Bits     Field
======== ==========
63:62    00
61:24    0
23:12    y
11:0     x
======== ==========

Frame trailer:

======== ==================================================
Bits     Field
======== ==================================================
63:62    10
61       overflow
60       truncated
59:53    contour count, 0 to 64
52:36    0
35:32    camera
31:16    frame number
15:0     0
======== ==================================================

Registers
---------

Every access takes one wait state. A write to a read-only or unmapped address, or a read of an unmapped address, completes with apb_pslverr high and has no effect, and a read then returns 0. Byte strobes select the bytes written. apb_pprot is ignored.

======= ================ ==== =========== ==========================================================================================================
Offset  Name             Type Reset       Fields
======= ================ ==== =========== ==========================================================================================================
0x000   ID               RO   0x46535031  bits 31:8 0x465350, bits 7:4 lane count, bits 3:0 version 1
0x004   STATUS           RO   0           bit 0 configured, bits 11:8 lane busy
0x010   CLASS_ID_LO      RW   0           class IDs 0 to 3, one a byte, ID 0 in bits 7:0
0x014   CLASS_ID_HI      RW   0           class IDs 4 to 7
0x018   CLASS_ENABLE     RW   0           bits 7:0, one per class ID
0x01C   TOLERANCE        RW   0x010       bits 11:0, tolerance T in pixels, 8.4 fixed point (see below)
0x020   FRAME_SIZE       RW   0x03FF007F  bits 6:0 BEATS, beats per row minus one, bits 25:16 ROWS, rows minus one
0x030   OVERFLOW_FRAMES  RO   0           frames that ran out of lane capacity
0x034   TRUNCATED_FRAMES RO   0           frames ended by a start-of-frame or by BIST. A dropped frame never counts, even when its camera's next start-of-frame ends it.
0x038   DROPPED_FRAMES   RO   0           frames that found no lane. A start-of-frame on camera 12 to 15 counts only in DROPPED_BEATS.
0x03C   DROPPED_BEATS    RO   0           beats not traced
======= ================ ==== =========== ==========================================================================================================

TOLERANCE bounds the distance of the output from the traced boundary: every vertex that the tracer finds on a contour lies within T of the contour's output polygon. Part of T, one pixel or T where smaller, is spent when straight runs are merged during tracing, and the simplifier works with the rest (plan, sections Chains and vertices and Simplification). At T = 0 only vertices that lie exactly on a straight run are merged, and the output polygon passes through every traced vertex. Because merging spends up to one pixel of T, the simplifier reduces straight edges only when T is above one pixel. Take a road in a 560 by 1024 frame whose edges lie at columns 8 + floor(y / 2) and 32 + floor((y + 1) / 2) of row y, so both start on line 0 at columns 8 and 32 and lean half a pixel a line, half a line out of step. At T = 1 pixel (the reset value) it keeps a vertex every 15 lines, 142 in all, and at T = 1.5 pixels it keeps 7. T also sets how many point-store words a frame needs, and so whether it overflows.

Bits outside the fields read 0, and writes to them are ignored. The ID reset value shown is for three lanes. The counters are 32 bits wide, wrap, and are cleared by the core reset. STATUS and the counters are copies that the core sends to the APB side continuously, about once every seven apb_clk cycles, and a read returns a value at most 14 apb_clk cycles (70 ns) old at its completion. STATUS bit 0 is high when the core holds the current configuration. It falls at a configuration write and rises again once the core has taken the word that holds that write, at most 12 apb_clk cycles after the write completes when no core reset intervenes, so software can wait on it before starting a frame that needs the new values. A frame whose start-of-frame arrives before the rise may take the older or the newer value.

Configuration reaches the core as one word. The APB side sends it after every write to a configuration register, after its own reset, and whenever the core reports that it holds no configuration (after a core reset). Each lane takes a copy of the configuration at the start of its frame, so a write never changes a frame already started. Writes that arrive while a transfer is in flight are sent in the next transfer, and the last value written wins.

Where requests meet
-------------------

===================================================== =======================================================================================================================================================================
Case                                                  Outcome
===================================================== =======================================================================================================================================================================
APB write while the configuration is crossing         the newer value is sent next, frames started before it keep the older one
start-of-frame in the cycle a lane is freed           the frame may take that lane in that cycle or a later one, the order is free
two lanes finish at once                              frames leave in start-of-frame order
start-of-frame for a camera with an open frame        the open frame ends as truncated first
BIST requested with frames open                       mask_ready falls, the frame on the stream finishes, open frames end as truncated
BIST ended early with frames held                     the frame on the stream finishes, and so does the next one when its first word already waits behind the last word of the first; every other held frame is dropped whole
status read while a counter changes                   the read returns the older or the newer count
APB reset while the configuration is crossing         the core keeps the word in flight or its older one, then takes the reset values
core reset while status is crossing                   the read returns the older count or 0
===================================================== =======================================================================================================================================================================

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001.

=========== ======== ===========================================================
Instruction Code     Data register
=========== ======== ===========================================================
IDCODE      0001     32-bit ID 0x1F5A0001, selected by a TAP reset
BIST        1000     BIST register, 2 + 3 x lanes bits
BYPASS      1111     one bit, also for every unused code
=========== ======== ===========================================================

BIST register, shifted in and out from bit 0:

========== ============================================================================
Bit        Field
========== ============================================================================
0          start, written at Update-DR, held until the next update or a TAP reset
1          done, captured at Capture-DR
2 + 3l     fail of lane l's point store (2048x39)
3 + 3l     fail of lane l's chain-end table (128x64)
4 + 3l     fail of lane l's split stack (64x28)
========== ============================================================================

The fail bits read 0 until done is high. A core reset clears done and the fail bits from the moment it is asserted. The test note gives the run sequence.
