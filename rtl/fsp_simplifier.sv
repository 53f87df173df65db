// Douglas-Peucker simplifier of one lane, taking contours in ID order as the linker closes them.
// We walk each ring once from v0 until its list comes back to v0, finding the farthest vertex,
// then walk each segment from the split stack, measuring its interior vertices in a pipeline
// while the next read is on its way. A kept vertex gets its point-store word rewritten with the
// keep flag. The lane egress counts those flags itself, except for contour 0, whose count we
// keep so that the egress can start sending at once.
module fsp_simplifier
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  // only the tolerance is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_info_t                info,
  /* verilator lint_on UNUSEDSIGNAL */

  // contours from the linker
  input  logic [6:0]                 closed_count,
  output logic [5:0]                 ca_id,
  input  logic [POINT_ADDR_BITS-1:0] ca_head,
  input  logic                       frame_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                       abort,
  /* verilator lint_on SYMRSVDWORD */

  // point store
  output logic                       sp_req,
  output logic                       sp_we,
  output logic [POINT_ADDR_BITS-1:0] sp_addr,
  output logic [POINT_WORD_BITS-1:0] sp_wdata,
  input  logic                       sp_gnt,
  // the flags of a word read back are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POINT_WORD_BITS-1:0] rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // split stack
  output logic                       st_req,
  output logic                       st_we,
  output logic [5:0]                 st_addr,
  output logic [27:0]                st_wdata,
  // bits 27:22 of a stack entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]                st_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // progress, and the kept count of contour 0
  output logic [6:0]                 done_count,
  output logic                       idle,
  output logic [11:0]                first_kept
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_TABLE,
    S_RING,
    S_RING_KEEP,
    S_RING_FARTHEST,
    S_SEGMENT_START,
    S_SEGMENT_WALK,
    S_SPLIT,
    S_POP,
    S_POP_STACK,
    S_POP_READ_A,
    S_POP_READ_B,
    S_FILL_START,
    S_FILL,
    S_FILL_WRITE
  } state_t;

  typedef struct packed {
    logic [POINT_ADDR_BITS-1:0] addr;
    logic [POINT_ADDR_BITS-1:0] next;
    logic [COORD_BITS-1:0]      y;
    logic [COORD_BITS-1:0]      x;
  } vertex_t;

  state_t state;

  // contour
  logic [6:0]                 contour_index;

  // segment a to b, with b = v0 during the ring walk
  logic [POINT_ADDR_BITS-1:0] segment_a_next;
  logic [COORD_BITS-1:0]      segment_a_x;
  logic [COORD_BITS-1:0]      segment_a_y;
  logic [POINT_ADDR_BITS-1:0] segment_b_addr;
  logic [COORD_BITS-1:0]      segment_b_x;
  logic [COORD_BITS-1:0]      segment_b_y;
  logic                       unit_mode;

  // farthest vertex so far, or the segment's threshold until a vertex exceeds it
  logic                       best_valid;
  logic                       best_found;
  logic [46:0]                best_measure;
  vertex_t                    best;

  // split decision
  logic                       split_left;
  logic                       split_right;
  logic [7:0]                 depth_needed;
  logic                       stack_full;
  logic                       split_keep;
  logic                       a_from_read;
  logic                       a_from_best;
  logic                       b_from_best;
  logic [6:0]                 depth;
  logic                       push_ring;
  logic                       push_split;
  logic                       pop_read;

  // point-store request, held until granted
  logic                       request_valid;
  logic                       request_we;
  logic [POINT_ADDR_BITS-1:0] request_addr;
  logic                       write_v0;

  // reads in flight
  // Each state has its own kind of read, so the returns need no tag. The first return of the
  // ring is v0, and the first of a popped segment is a.
  logic [2:0]                 read_pipe;
  logic                       read_returned;
  logic                       first_pending;
  logic                       returned_v0;
  logic                       returned_vertex;
  logic                       returned_a;
  logic                       returned_b;
  logic                       returned_fill;
  logic [POINT_ADDR_BITS-1:0] returned_next;
  logic [COORD_BITS-1:0]      returned_x;
  logic [COORD_BITS-1:0]      returned_y;
  logic [POINT_ADDR_BITS-1:0] walk_addr;
  logic                       chase;
  logic                       drained;

  // vertices in the measure pipeline, in three slots taken in turn
  logic [1:0]                 vertex_slot;
  logic [1:0]                 result_slot;
  vertex_t                    slot_vertex [3];
  logic                       measure_in_valid;
  logic                       measure_in_threshold;
  logic [COORD_BITS-1:0]      measure_in_x;
  logic [COORD_BITS-1:0]      measure_in_y;
  logic                       measure_out_valid;
  logic                       measure_out_threshold;
  logic [46:0]                measure_out;
  logic                       measure_busy;
  logic                       measure_flush;

  // split stack reads
  logic [2:0]                 stack_pipe;
  logic                       stack_rvalid;

  function automatic logic [POINT_WORD_BITS-1:0] kept_word(
    input logic [POINT_ADDR_BITS-1:0] next,
    input logic [COORD_BITS-1:0]      y,
    input logic [COORD_BITS-1:0]      x
  );
    kept_word = '0;
    kept_word[PW_NEXT_LSB +: POINT_ADDR_BITS] = next;
    kept_word[PW_KEEP_BIT] = 1'b1;
    kept_word[PW_Y_LSB +: COORD_BITS] = y;
    kept_word[PW_X_LSB +: COORD_BITS] = x;
  endfunction

  assign ca_id = contour_index[5:0];
  assign done_count = contour_index;
  assign idle = state == S_IDLE;
  assign unit_mode = state == S_RING;

  // read returns and the pointer chase
  // The next read of a walk goes out in the cycle its pointer returns, so a walk reads a vertex
  // every three cycles while the point store is free. The ring walk ends at the vertex that
  // points back to v0.
  assign read_returned = read_pipe[2];
  assign returned_v0 = read_returned && state == S_RING && first_pending;
  assign returned_vertex = read_returned && ((state == S_RING && !first_pending) ||
                                             state == S_SEGMENT_WALK);
  assign returned_a = read_returned && state == S_POP_READ_B && first_pending;
  assign returned_b = read_returned && state == S_POP_READ_B && !first_pending;
  assign returned_fill = read_returned && state == S_FILL;
  assign returned_next = rdata[PW_NEXT_LSB +: POINT_ADDR_BITS];
  assign returned_x = rdata[PW_X_LSB +: COORD_BITS];
  assign returned_y = rdata[PW_Y_LSB +: COORD_BITS];
  assign chase = (returned_v0 || returned_vertex) && returned_next != segment_b_addr;

  // The linker writes every flag as zero, so a kept word is rebuilt from its fields.
  assign sp_req = chase || request_valid;
  assign sp_we = !chase && request_we;
  assign sp_addr = chase ? returned_next : request_addr;
  assign sp_wdata = write_v0 ? kept_word(segment_a_next, segment_a_y, segment_a_x) :
                               kept_word(best.next, best.y, best.x);

  always_ff @(posedge clk) begin
    if (rst || frame_start || abort) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], sp_gnt && !sp_we};
    end
  end

  always_ff @(posedge clk) begin
    if (sp_gnt && !sp_we) begin
      walk_addr <= sp_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TABLE || state == S_POP_STACK) begin
      first_pending <= 1'b1;
    end else if (read_returned) begin
      first_pending <= 1'b0;
    end
  end

  assign drained = !request_valid && read_pipe == 3'd0 && !measure_busy;

  // measure pipeline
  // The threshold entry goes in as the segment starts. The segment's first vertex returns at
  // least four cycles later, after L2 has been loaded.
  assign measure_in_threshold = state == S_SEGMENT_START && !request_valid &&
                                segment_a_next != segment_b_addr;
  assign measure_in_valid = measure_in_threshold || returned_vertex;
  assign measure_in_x = measure_in_threshold ? segment_b_x : returned_x;
  assign measure_in_y = measure_in_threshold ? segment_b_y : returned_y;
  assign measure_flush = frame_start || abort;

  // Merging spent min(T, 1 pixel) of the tolerance, so we work with the rest.
  // The frame's settings hold from its start, long before the first segment.
  logic [TOL_BITS-1:0] tolerance_left;

  always_ff @(posedge clk) begin
    tolerance_left <= (info.tolerance > TOL_BITS'(16)) ? info.tolerance - TOL_BITS'(16) : '0;
  end

  fsp_simplifier_measure u_measure (
    .clk           (clk),
    .rst           (rst),
    .flush         (measure_flush),
    .segment_ax    (segment_a_x),
    .segment_ay    (segment_a_y),
    .segment_bx    (segment_b_x),
    .segment_by    (segment_b_y),
    .unit_mode     (unit_mode),
    .tolerance     (tolerance_left),
    .in_valid      (measure_in_valid),
    .in_threshold  (measure_in_threshold),
    .in_x          (measure_in_x),
    .in_y          (measure_in_y),
    .out_valid     (measure_out_valid),
    .out_threshold (measure_out_threshold),
    .out_measure   (measure_out),
    .busy          (measure_busy)
  );

  // vertices in flight
  // Entries come at least three cycles apart and take nine cycles, so at most three vertices are
  // in the pipeline. Results leave in entry order, so a second counter finds each one's slot.
  always_ff @(posedge clk) begin
    if (rst || measure_flush) begin
      vertex_slot <= '0;
    end else if (returned_vertex) begin
      vertex_slot <= (vertex_slot == 2'd2) ? 2'd0 : vertex_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || measure_flush) begin
      result_slot <= '0;
    end else if (measure_out_valid && !measure_out_threshold) begin
      result_slot <= (result_slot == 2'd2) ? 2'd0 : result_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (returned_vertex) begin
      slot_vertex[vertex_slot] <= '{walk_addr, returned_next, returned_y, returned_x};
    end
  end

  // farthest vertex, the first on a tie
  // A segment's threshold comes out first and starts the search as T*T*S / 256 rounded down,
  // since m * 256 > T*T*S exactly when m exceeds that. A vertex that beats it is the first one
  // with the largest m, and finding one is the decision to keep it. The ring walk has no
  // threshold, so its first vertex always starts the search.
  always_ff @(posedge clk) begin
    if (state == S_TABLE || measure_in_threshold) begin
      best_valid <= 1'b0;
      best_found <= 1'b0;
    end else if (measure_out_valid) begin
      best_valid <= 1'b1;
      if (!measure_out_threshold && (!best_valid || measure_out > best_measure)) begin
        best_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measure_out_valid && measure_out_threshold) begin
      best_measure <= {8'd0, measure_out[46:8]};
    end else if (measure_out_valid) begin
      if (!best_valid || measure_out > best_measure) begin
        best_measure <= measure_out;
        best <= slot_vertex[result_slot];
      end
    end else if (returned_fill) begin
      best <= '{walk_addr, returned_next, returned_y, returned_x};
    end
  end

  // split stack
  // Pushes and pops go to the wrapper straight from the state, since the wrapper registers them.
  assign split_left = segment_a_next != best.addr;
  assign split_right = best.next != segment_b_addr;
  assign depth_needed = {1'b0, depth} + {7'd0, split_left} + {7'd0, split_right};
  assign stack_full = depth_needed > 8'd64;
  assign push_ring = state == S_RING_KEEP && best_found && split_right;
  assign push_split = state == S_SPLIT && best_found && !stack_full && split_left && split_right;
  assign pop_read = state == S_POP && !request_valid && depth != 0;
  assign st_req = push_ring || push_split || pop_read;
  assign st_we = state != S_POP;
  assign st_addr = (state == S_POP) ? depth[5:0] - 6'd1 : depth[5:0];
  assign st_wdata = {6'd0, best.addr, segment_b_addr};

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_pipe <= '0;
    end else begin
      stack_pipe <= {stack_pipe[1:0], st_req && !st_we};
    end
  end

  assign stack_rvalid = stack_pipe[2];

  // kept count of contour 0
  // Every write of ours sets a keep flag.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      first_kept <= '0;
    end else if (sp_gnt && sp_we && contour_index == 0) begin
      first_kept <= first_kept + 12'd1;
    end
  end

  // segment ends
  assign split_keep = state == S_SPLIT && best_found && !stack_full;
  assign a_from_read = returned_v0 || returned_a;
  assign a_from_best = split_keep && !split_left && split_right;
  assign b_from_best = (state == S_RING_FARTHEST && (!request_valid || sp_gnt)) ||
                       (split_keep && split_left);

  always_ff @(posedge clk) begin
    if (a_from_read) begin
      segment_a_next <= returned_next;
      segment_a_x <= returned_x;
      segment_a_y <= returned_y;
    end else if (a_from_best) begin
      segment_a_next <= best.next;
      segment_a_x <= best.x;
      segment_a_y <= best.y;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TABLE) begin
      segment_b_addr <= ca_head;
    end else if (state == S_POP_STACK && stack_rvalid) begin
      segment_b_addr <= st_rdata[10:0];
    end else if (b_from_best) begin
      segment_b_addr <= best.addr;
    end
  end

  always_ff @(posedge clk) begin
    if (returned_b) begin
      segment_b_x <= returned_x;
      segment_b_y <= returned_y;
    end else if (b_from_best) begin
      segment_b_x <= best.x;
      segment_b_y <= best.y;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      contour_index <= '0;
      request_valid <= 1'b0;
    end else if (frame_start) begin
      state <= S_IDLE;
      contour_index <= '0;
      request_valid <= 1'b0;
    end else if (abort) begin
      state <= S_IDLE;
      request_valid <= 1'b0;
    end else begin
      // a granted request leaves the slot, a chase that loses arbitration takes it
      if (request_valid && sp_gnt) begin
        request_valid <= 1'b0;
      end
      if (chase && !sp_gnt) begin
        request_valid <= 1'b1;
        request_we <= 1'b0;
        request_addr <= returned_next;
      end

      case (state)
        S_IDLE: begin
          if (contour_index < closed_count) begin
            state <= S_TABLE;
          end
        end

        S_TABLE: begin
          depth <= '0;
          request_valid <= 1'b1;
          request_we <= 1'b0;
          request_addr <= ca_head;
          state <= S_RING;
        end

        S_RING: begin
          if (drained) begin
            state <= S_RING_KEEP;
          end
        end

        // first split: keep v0 and the farthest vertex vk, push vk to v0, walk v0 to vk
        // Like every split, it pushes only segments with an interior vertex, which matters when
        // vk is the last vertex of a ring that later fills the stack.
        S_RING_KEEP: begin
          request_valid <= 1'b1;
          request_we <= 1'b1;
          request_addr <= segment_b_addr;
          write_v0 <= 1'b1;
          if (push_ring) begin
            depth <= 7'd1;
          end
          if (best_found) begin
            state <= S_RING_FARTHEST;
          end else begin
            state <= S_POP;
          end
        end

        S_RING_FARTHEST: begin
          if (!request_valid || sp_gnt) begin
            request_valid <= 1'b1;
            request_we <= 1'b1;
            request_addr <= best.addr;
            write_v0 <= 1'b0;
            state <= S_SEGMENT_START;
          end
        end

        S_SEGMENT_START: begin
          if (!request_valid) begin
            if (segment_a_next == segment_b_addr) begin
              state <= S_POP;
            end else begin
              request_valid <= 1'b1;
              request_we <= 1'b0;
              request_addr <= segment_a_next;
              state <= S_SEGMENT_WALK;
            end
          end
        end

        S_SEGMENT_WALK: begin
          if (drained) begin
            state <= S_SPLIT;
          end
        end

        // a kept vertex m pushes m to b, then a to m, and we take a to m at once
        S_SPLIT: begin
          if (!best_found) begin
            state <= S_POP;
          end else if (stack_full) begin
            state <= S_FILL_START;
          end else begin
            request_valid <= 1'b1;
            request_we <= 1'b1;
            request_addr <= best.addr;
            write_v0 <= 1'b0;
            if (push_split) begin
              depth <= depth + 7'd1;
            end
            if (split_left || split_right) begin
              state <= S_SEGMENT_START;
            end else begin
              state <= S_POP;
            end
          end
        end

        S_POP: begin
          if (!request_valid) begin
            if (depth == 0) begin
              contour_index <= contour_index + 7'd1;
              state <= S_IDLE;
            end else begin
              depth <= depth - 7'd1;
              state <= S_POP_STACK;
            end
          end
        end

        // a popped segment reads a, then b
        S_POP_STACK: begin
          if (stack_rvalid) begin
            request_valid <= 1'b1;
            request_we <= 1'b0;
            request_addr <= st_rdata[21:11];
            state <= S_POP_READ_A;
          end
        end

        S_POP_READ_A: begin
          if (sp_gnt) begin
            request_valid <= 1'b1;
            request_addr <= segment_b_addr;
            state <= S_POP_READ_B;
          end
        end

        S_POP_READ_B: begin
          if (returned_b) begin
            state <= S_SEGMENT_START;
          end
        end

        // the stack is full: keep every interior vertex of a to b
        S_FILL_START: begin
          request_valid <= 1'b1;
          request_we <= 1'b0;
          request_addr <= segment_a_next;
          state <= S_FILL;
        end

        S_FILL: begin
          if (returned_fill) begin
            request_valid <= 1'b1;
            request_we <= 1'b1;
            request_addr <= walk_addr;
            write_v0 <= 1'b0;
            state <= S_FILL_WRITE;
          end
        end

        S_FILL_WRITE: begin
          if (!request_valid) begin
            if (best.next != segment_b_addr) begin
              request_valid <= 1'b1;
              request_we <= 1'b0;
              request_addr <= best.next;
              state <= S_FILL;
            end else begin
              state <= S_POP;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
