// Lane egress: sends the lane's finished frame as contour headers, kept vertices and a trailer.
// Once every contour has been simplified, we walk each ring from v0 twice, first counting the
// words whose keep flag is set for the header, then passing those words on. The count walk of the
// next contour runs beside the send walk of the current one, and the simplifier gives us the count
// of contour 0, so a frame costs little more than one walk. Words wait in a two-entry FIFO in a
// short form without the camera and frame number, and the head entry is widened to the output.
module fsp_lane_egress
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       frame_start,
  // only the camera and the frame number are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_info_t                info,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame progress
  input  logic                       frame_end,
  input  logic                       frame_overflow,
  input  logic                       frame_truncated,
  input  logic [6:0]                 closed_count,
  input  logic [6:0]                 done_count,
  input  logic                       simplify_idle,
  input  logic [11:0]                first_kept,

  // contour table
  output logic [5:0]                 cb_id,
  input  logic [POINT_ADDR_BITS-1:0] cb_head,
  input  logic                       cb_hole,
  input  logic                       cb_has_parent,
  input  logic [5:0]                 cb_parent,

  // point store
  output logic                       ep_req,
  output logic [POINT_ADDR_BITS-1:0] ep_addr,
  input  logic                       ep_gnt,
  input  logic                       ep_rvalid,
  // the flags other than keep are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POINT_WORD_BITS-1:0] rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // lane output stream
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [63:0]                out_data,
  output logic                       out_last,
  output logic                       done
);

  typedef enum logic [2:0] {
    E_WAIT,
    E_NEXT,
    E_WALK,
    E_TRAILER,
    E_SENT
  } egress_state_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_TABLE,
    C_START,
    C_WALK,
    C_DONE
  } count_state_t;

  // an output word without the camera and frame number
  // Header and trailer fields sit where they sit in bits 61:36 of the word, and a vertex keeps
  // y and x in bits 23:0.
  typedef struct packed {
    logic [1:0]  kind;
    logic [25:0] fields;
  } entry_t;

  localparam int FIFO_DEPTH = 2;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  egress_state_t state;
  count_state_t  count_state;

  logic                       aborted;
  logic                       start;
  logic [6:0]                 contour_total;

  // count walk, one contour ahead of the send walk
  logic [6:0]                 count_index;
  logic [POINT_ADDR_BITS-1:0] count_head;
  logic [11:0]                kept_count;
  logic                       header_hole;
  logic                       header_has_parent;
  logic [5:0]                 header_parent;
  logic                       count_held;
  logic [POINT_ADDR_BITS-1:0] count_addr;

  // send walk
  logic [POINT_ADDR_BITS-1:0] send_head;
  logic                       send_last;
  logic                       send_held;
  logic [POINT_ADDR_BITS-1:0] send_addr;
  logic                       send_request;

  // point-store reads, at most one in flight for each walk
  logic [2:0]                 count_pipe;
  logic [POINT_ADDR_BITS-1:0] returned_next;
  logic                       returned_keep;
  logic                       send_return;
  logic                       count_return;
  logic                       send_end;
  logic                       count_end;
  logic                       send_chase;
  logic                       count_chase;
  logic                       chase;
  logic                       grant_count;
  logic                       header_push;

  // output FIFO, entry 0 drives the outputs
  logic [FIFO_DEPTH-1:0]      entry_valid;
  entry_t                     entry [FIFO_DEPTH];
  entry_t                     head;
  logic [COUNT_BITS-1:0]      occupancy;
  logic                       space;
  logic                       push;
  entry_t                     push_entry;
  logic                       pop;
  logic [COUNT_BITS-1:0]      push_slot;
  logic                       room;
  logic                       head_vertex;

  entry_t                     header_entry;
  entry_t                     vertex_entry;
  entry_t                     trailer_entry;

  assign aborted = frame_overflow || frame_truncated;
  assign start = frame_end && (aborted ? simplify_idle : done_count == closed_count);
  assign contour_total = aborted ? 7'd0 : closed_count;
  assign cb_id = count_index[5:0];

  // short words
  assign header_entry = '{WORD_HEADER, {header_hole, header_has_parent, count_index[5:0],
                                        header_parent, kept_count}};
  assign vertex_entry = '{WORD_VERTEX, {2'd0, rdata[PW_Y_LSB +: COORD_BITS],
                                        rdata[PW_X_LSB +: COORD_BITS]}};
  assign trailer_entry = '{WORD_TRAILER, {frame_overflow, frame_truncated, contour_total, 17'd0}};

  // FIFO occupancy
  // A send read goes out only while the FIFO has room for the word it may bring back. The send
  // walk has one read in flight at a time, and the count walk never pushes, so nothing else can
  // take that place before the read returns.
  always_comb begin
    occupancy = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      occupancy = occupancy + COUNT_BITS'(entry_valid[i]);
    end
  end

  assign space = occupancy < COUNT_BITS'(FIFO_DEPTH);
  assign pop = entry_valid[0] && out_ready;
  assign push_slot = pop ? occupancy - 1'b1 : occupancy;

  // ring walks
  // Returns come back in grant order, so a flag for each read in flight tells the two walks
  // apart. Each walk ends at the vertex that points back to its v0.
  assign returned_next = rdata[PW_NEXT_LSB +: POINT_ADDR_BITS];
  assign returned_keep = rdata[PW_KEEP_BIT];
  assign count_return = ep_rvalid && count_pipe[2];
  assign send_return = ep_rvalid && !count_pipe[2];
  assign count_end = returned_next == count_head;
  assign send_end = returned_next == send_head;
  assign room = occupancy + COUNT_BITS'(send_return && returned_keep) < COUNT_BITS'(FIFO_DEPTH);
  assign send_chase = send_return && state == E_WALK && !send_end && room;
  assign count_chase = count_return && count_state == C_WALK && !count_end;
  assign chase = send_chase || count_chase;

  // requests: the chase of the walk whose read returns, else a held send read, else a held count
  // read
  assign send_request = send_held && space;
  assign ep_req = chase || send_request || count_held;
  assign grant_count = chase ? count_chase : !send_request;

  always_comb begin
    if (chase) begin
      ep_addr = returned_next;
    end else if (send_request) begin
      ep_addr = send_addr;
    end else begin
      ep_addr = count_addr;
    end
  end

  always_ff @(posedge clk) begin
    count_pipe <= {count_pipe[1:0], ep_gnt && grant_count};
  end

  // words into the FIFO
  assign header_push = state == E_NEXT && count_state == C_DONE && space;

  always_comb begin
    push = 1'b0;
    push_entry = vertex_entry;
    if (header_push) begin
      push = 1'b1;
      push_entry = header_entry;
    end else if (state == E_WALK && send_return && returned_keep) begin
      push = 1'b1;
    end else if (state == E_TRAILER && space) begin
      push = 1'b1;
      push_entry = trailer_entry;
    end
  end

  // count walk
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      count_state <= C_IDLE;
      count_index <= '0;
      count_held <= 1'b0;
      count_addr <= '0;
    end else begin
      if (count_held && !chase && !send_request && ep_gnt) begin
        count_held <= 1'b0;
      end
      if (count_chase && !ep_gnt) begin
        count_held <= 1'b1;
        count_addr <= returned_next;
      end
      case (count_state)
        C_IDLE: begin
          if (state == E_WAIT && start && contour_total != 0) begin
            count_state <= C_TABLE;
          end
        end

        // the contour table answers one cycle after the ID
        C_TABLE: begin
          count_state <= C_START;
        end

        C_START: begin
          count_head <= cb_head;
          header_hole <= cb_hole;
          header_has_parent <= cb_has_parent;
          header_parent <= cb_has_parent ? cb_parent : 6'd0;
          if (count_index == 0) begin
            kept_count <= first_kept;
            count_state <= C_DONE;
          end else begin
            kept_count <= '0;
            count_held <= 1'b1;
            count_addr <= cb_head;
            count_state <= C_WALK;
          end
        end

        C_WALK: begin
          if (count_return && returned_keep) begin
            kept_count <= kept_count + 12'd1;
          end
          if (count_return && count_end) begin
            count_state <= C_DONE;
          end
        end

        // the header takes the count, and the walk moves on to the next contour
        C_DONE: begin
          if (header_push) begin
            if (count_index + 7'd1 == contour_total) begin
              count_state <= C_IDLE;
            end else begin
              count_index <= count_index + 7'd1;
              count_state <= C_TABLE;
            end
          end
        end

        default: begin
          count_state <= C_IDLE;
        end
      endcase
    end
  end

  // send walk
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      state <= E_WAIT;
      send_held <= 1'b0;
    end else begin
      if (send_request && !chase && ep_gnt) begin
        send_held <= 1'b0;
      end
      if (send_chase && !ep_gnt) begin
        send_held <= 1'b1;
        send_addr <= returned_next;
      end
      case (state)
        E_WAIT: begin
          if (start) begin
            if (contour_total == 0) begin
              state <= E_TRAILER;
            end else begin
              state <= E_NEXT;
            end
          end
        end

        E_NEXT: begin
          if (header_push) begin
            send_head <= count_head;
            send_last <= count_index + 7'd1 == contour_total;
            send_held <= 1'b1;
            send_addr <= count_head;
            state <= E_WALK;
          end
        end

        E_WALK: begin
          if (send_return && send_end) begin
            if (send_last) begin
              state <= E_TRAILER;
            end else begin
              state <= E_NEXT;
            end
          end else if (send_return && !room) begin
            send_held <= 1'b1;
            send_addr <= returned_next;
          end
        end

        E_TRAILER: begin
          if (space) begin
            state <= E_SENT;
          end
        end

        default: begin
          state <= E_SENT;
        end
      endcase
    end
  end

  // output FIFO
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (push && push_slot == COUNT_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          if (i < FIFO_DEPTH - 1) begin
            entry_valid[i] <= entry_valid[i + 1];
          end else begin
            entry_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (push && push_slot == COUNT_BITS'(i)) begin
        entry[i] <= push_entry;
      end else if (pop && i < FIFO_DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % FIFO_DEPTH];
      end
    end
  end

  // head entry widened
  // The outputs are zero while the FIFO is empty, so the entries need no reset.
  assign head = entry[0];
  assign head_vertex = head.kind == WORD_VERTEX;
  assign out_valid = entry_valid[0];
  assign out_last = entry_valid[0] && head.kind == WORD_TRAILER;

  always_comb begin
    out_data = '0;
    if (entry_valid[0]) begin
      out_data[63:62] = head.kind;
      if (head_vertex) begin
        out_data[23:0] = head.fields[23:0];
      end else begin
        out_data[61:36] = head.fields;
        out_data[35:32] = info.camera;
        out_data[31:16] = info.frame_number;
      end
    end
  end

  // trailer taken
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      done <= 1'b0;
    end else begin
      done <= out_valid && out_ready && out_last;
    end
  end

endmodule
