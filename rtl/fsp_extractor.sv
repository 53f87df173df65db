// Run-boundary extractor: turns a frame's beats into transition columns.
// Each beat gives a 17-bit edge mask in one cycle (its sixteen left pixel edges
// and, on a row's last beat, the closing edge), so beats without transitions
// cost nothing further on. The masks are then scanned one transition a cycle in
// column order. The row-end flag rides on a row's last transition, so we hold
// the newest non-empty mask of a row back until we know whether more follow.
// After an overflow the beats give no edges, and only row and frame ends go on.
module fsp_extractor
  import fsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  overflow,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_info_t           info,
  /* verilator lint_on UNUSEDSIGNAL */

  // dispatch entries
  input  logic                  in_valid,
  input  dispatch_kind_t        in_kind,
  input  logic [15:0]           in_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  in_sof,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_eor,
  output logic                  credit,

  // transitions to the linker
  output logic                  t_valid,
  input  logic                  t_ready,
  output logic [COORD_BITS-1:0] t_column,
  output logic                  t_rising,
  output logic                  t_row_end,
  output logic                  t_empty,
  output logic                  t_frame_end,
  output logic                  t_truncate
);

  localparam int INPUT_DEPTH = 8;
  localparam int MASK_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 16;
  localparam int EDGES = 17;

  typedef struct packed {
    logic           truncate;
    logic [15:0]    mask;
    logic           eor;
  } entry_t;

  typedef struct packed {
    logic [EDGES-1:0]     edges;
    logic [BEAT_BITS-1:0] beat;
    logic                 row_end;
    logic                 frame_end;
    logic                 empty;
    logic                 truncate;
  } mask_t;

  typedef struct packed {
    logic [COORD_BITS-1:0] column;
    logic                  rising;
    logic                  row_end;
    logic                  empty;
    logic                  frame_end;
    logic                  truncate;
  } item_t;

  // queue state used ahead of its section
  logic [2:0] mask_count;
  logic [4:0] output_count;

  // input FIFO
  // The ingress sends at most INPUT_DEPTH entries ahead of its credits, so a
  // push always finds room.
  entry_t                     input_entry [INPUT_DEPTH];
  logic [2:0]                 input_write;
  logic [2:0]                 input_read;
  logic [3:0]                 input_count;
  logic                       input_pop;
  entry_t                     head;
  entry_t                     incoming;

  always_comb begin
    incoming.truncate = in_kind != DISPATCH_BEAT;
    incoming.mask = in_mask;
    incoming.eor = in_eor;
  end

  // FIFO entries, the held mask and the scan register have no reset. Each is
  // read only while its count or valid flag says it holds data.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_entry[input_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_write <= '0;
      input_read <= '0;
      input_count <= '0;
    end else begin
      input_write <= input_write + 3'(in_valid);
      input_read <= input_read + 3'(input_pop);
      input_count <= input_count + 4'(in_valid) - 4'(input_pop);
    end
  end

  assign head = input_entry[input_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= input_pop;
    end
  end

  // row position
  logic [BEAT_BITS-1:0] beat;
  logic [ROW_BITS-1:0]  row;
  logic                 last_pixel;
  logic                 skipping;
  logic                 frame_done;

  // held mask, the newest non-empty one of the row
  mask_t                held;
  logic                 held_valid;

  // edge mask of the head beat
  logic                 mask_room;
  logic                 is_beat;
  logic                 live_beat;
  logic                 cut;
  logic                 row_closes;
  logic                 last_row;
  logic                 frame_closes;
  logic                 frame_waits;
  logic                 frame_eor;
  logic [EDGES-1:0]     edges;
  logic                 has_edges;
  mask_t                beat_mask;
  mask_t                marker;

  assign mask_room = mask_count <= 3'(MASK_DEPTH - 2);
  assign input_pop = (input_count != '0) && mask_room;
  assign is_beat = !head.truncate;
  assign live_beat = input_pop && is_beat && !skipping && !frame_done;
  assign cut = input_pop && !is_beat && !frame_done;
  assign row_closes = head.eor || (beat == info.beats_minus_one);
  assign last_row = row == info.rows_minus_one;
  assign frame_closes = row_closes && last_row;

  // The frame ends with its last eor, not at the frame width. A last row that
  // fills the width early keeps its final mask held until that eor, so that a
  // truncate in between still reaches the linker and the lane stays busy for
  // as long as the ingress keeps the camera on it.
  assign frame_waits = last_row && !head.eor;
  assign frame_eor = input_pop && is_beat && skipping && head.eor && held_valid;

  always_comb begin
    edges[0] = head.mask[0] ^ last_pixel;
    for (int i = 1; i < 16; i++) begin
      edges[i] = head.mask[i] ^ head.mask[i-1];
    end
    edges[16] = row_closes && head.mask[15];
  end

  assign has_edges = (edges != '0) && !overflow;

  always_comb begin
    beat_mask = '0;
    beat_mask.edges = edges;
    beat_mask.beat = beat;
    beat_mask.row_end = row_closes;
    beat_mask.frame_end = frame_closes;

    marker = '0;
    marker.row_end = 1'b1;
    marker.frame_end = frame_closes;
    marker.empty = 1'b1;
  end

  // held mask closed as the row's last, or the empty-row marker
  mask_t row_last;

  always_comb begin
    row_last = marker;
    if (held_valid) begin
      row_last = held;
      row_last.row_end = 1'b1;
      row_last.frame_end = frame_closes;
    end
  end

  // masks pushed this cycle
  // A row's final beat with edges pushes the held mask and its own, so the
  // mask queue takes two a cycle.
  logic [1:0] push_count;
  mask_t      push_first;
  mask_t      push_second;

  always_comb begin
    push_count = 2'd0;
    push_first = held;
    push_second = beat_mask;
    if (cut) begin
      push_count = 2'd1;
      push_first = '0;
      push_first.truncate = 1'b1;
    end else if (frame_eor) begin
      push_count = 2'd1;
    end else if (live_beat && has_edges) begin
      if (held_valid && row_closes && !frame_waits) begin
        push_count = 2'd2;
      end else if (held_valid) begin
        push_count = 2'd1;
      end else if (row_closes && !frame_waits) begin
        push_count = 2'd1;
        push_first = beat_mask;
      end
    end else if (live_beat && row_closes && !frame_waits) begin
      push_count = 2'd1;
      push_first = row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      held_valid <= 1'b0;
    end else if (cut || frame_eor) begin
      held_valid <= 1'b0;
    end else if (live_beat && has_edges && !row_closes) begin
      held_valid <= 1'b1;
    end else if (live_beat && row_closes) begin
      held_valid <= frame_waits;
    end
  end

  always_ff @(posedge clk) begin
    if (live_beat && has_edges && (!row_closes || frame_waits)) begin
      held <= beat_mask;
    end else if (live_beat && row_closes && frame_waits) begin
      held <= row_last;
    end
  end

  // A row that reaches the frame width before its eor beat is closed at that
  // beat, and we skip the rest of it up to the eor. A truncate after the
  // frame's last eor finds nothing open and is dropped.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      beat <= '0;
      row <= '0;
      last_pixel <= 1'b0;
      skipping <= 1'b0;
      frame_done <= 1'b0;
    end else if (cut) begin
      frame_done <= 1'b1;
    end else if (input_pop && skipping) begin
      skipping <= !head.eor;
      frame_done <= frame_eor;
    end else if (live_beat && row_closes) begin
      beat <= '0;
      row <= row + 1'b1;
      last_pixel <= 1'b0;
      skipping <= !head.eor;
      frame_done <= frame_closes && head.eor;
    end else if (live_beat) begin
      beat <= beat + 1'b1;
      last_pixel <= head.mask[15];
    end
  end

  // mask queue
  mask_t      mask_entry [MASK_DEPTH];
  logic [1:0] mask_write;
  logic [1:0] mask_read;
  logic       mask_pop;

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      mask_entry[mask_write] <= push_first;
    end
    if (push_count == 2'd2) begin
      mask_entry[mask_write + 2'd1] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_write <= '0;
      mask_read <= '0;
      mask_count <= '0;
    end else begin
      mask_write <= mask_write + push_count;
      mask_read <= mask_read + 2'(mask_pop);
      mask_count <= mask_count + 3'(push_count) - 3'(mask_pop);
    end
  end

  // scan of the current mask
  mask_t            scan;
  logic             scan_valid;
  logic             output_room;
  logic             emit;
  logic [EDGES-1:0] lowest;
  logic [EDGES-1:0] remaining;
  logic [4:0]       position;
  logic             scan_last;
  logic             rising_next;
  item_t            item;

  assign lowest = scan.edges & (~scan.edges + 1'b1);
  assign remaining = scan.edges & ~lowest;

  always_comb begin
    position = '0;
    for (int i = 0; i < EDGES; i++) begin
      if (lowest[i]) begin
        position = 5'(i);
      end
    end
  end

  assign output_room = output_count != 5'(OUTPUT_DEPTH);
  assign emit = scan_valid && output_room;
  assign scan_last = remaining == '0;
  assign mask_pop = (mask_count != '0) && (!scan_valid || (emit && scan_last));

  // The closing edge (position 16) lies on the next beat's first column.
  // A row's transitions alternate, rising first, so we track the direction
  // instead of keeping each beat's pixels.
  always_comb begin
    item = '0;
    item.column = {8'(scan.beat) + 8'(position[4]), position[3:0]};
    item.rising = rising_next && !scan.empty && !scan.truncate;
    item.row_end = scan_last && scan.row_end;
    item.frame_end = scan_last && scan.frame_end;
    item.empty = scan.empty;
    item.truncate = scan.truncate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else if (mask_pop) begin
      scan_valid <= 1'b1;
    end else if (emit && scan_last) begin
      scan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      rising_next <= 1'b1;
    end else if (emit) begin
      rising_next <= item.row_end || item.truncate || !rising_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_pop) begin
      scan <= mask_entry[mask_read];
    end else if (emit) begin
      scan.edges <= remaining;
    end
  end

  // transition FIFO
  item_t      output_entry [OUTPUT_DEPTH];
  logic [3:0] output_write;
  logic [3:0] output_read;
  logic       output_pop;
  item_t      output_head;

  always_ff @(posedge clk) begin
    if (emit) begin
      output_entry[output_write] <= item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
    end else begin
      output_write <= output_write + 4'(emit);
      output_read <= output_read + 4'(output_pop);
      output_count <= output_count + 5'(emit) - 5'(output_pop);
    end
  end

  assign output_head = output_entry[output_read];
  assign output_pop = t_valid && t_ready;

  assign t_valid = output_count != '0;
  assign t_column = output_head.column;
  assign t_rising = output_head.rising;
  assign t_row_end = output_head.row_end;
  assign t_empty = output_head.empty;
  assign t_frame_end = output_head.frame_end;
  assign t_truncate = output_head.truncate;

endmodule
