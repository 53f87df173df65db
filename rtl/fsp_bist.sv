// March C- memory BIST controller. When start rises we ask the ingress to
// quiesce, wait for every lane and the egress to go quiet, clear the wrappers'
// fail flags and run the six March C- elements over addresses 0 to 2047 on all
// wrappers at once, one operation a cycle. Each wrapper checks its own read
// data, and we raise mem_compare three cycles after each read, when its data
// reaches the wrapper outputs. A falling start aborts the run, and either
// ending clears the lanes. An abort first holds the egress between frames and
// waits for it to take the last word of a frame that it has begun, because a
// frame on the stream must leave whole.
module fsp_bist
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       start,
  output logic                       request,
  input  logic                       quiet,
  output logic                       active,
  output logic                       clear_lanes,
  output logic                       egress_hold,
  input  logic                       frame_begun,
  output logic                       done,
  output logic                       mem_req,
  output logic                       mem_we,
  output logic [POINT_ADDR_BITS-1:0] mem_addr,
  output logic                       mem_data,
  output logic                       mem_compare,
  output logic                       mem_clear
);

  localparam logic [POINT_ADDR_BITS-1:0] LAST_ADDRESS = POINT_ADDR_BITS'(POINT_WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED,
    ABORT
  } state_t;

  state_t     state;
  logic       active_flop;
  logic [2:0] element;
  logic       second_op;
  logic [1:0] read_pipe;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // The first operation of an element uses the element's background value and
  // the second writes its inverse.
  logic       two_ops;
  logic       descending;
  logic       background;
  logic [2:0] next_element;
  logic       next_descending;
  logic       next_background;
  logic       address_done;
  logic       element_done;

  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign background = element == 3'd2 || element == 3'd4;
  assign next_element = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign next_background = next_element == 3'd2 || next_element == 3'd4;
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && mem_addr == (descending ? '0 : LAST_ADDRESS);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      active_flop <= 1'b0;
      clear_lanes <= 1'b0;
      egress_hold <= 1'b0;
      done <= 1'b0;
      mem_clear <= 1'b0;
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
    end else begin
      clear_lanes <= 1'b0;
      mem_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
            request <= 1'b1;
          end
        end

        QUIESCE: begin
          if (quiet) begin
            state <= CLEAR;
            mem_clear <= 1'b1;
          end
        end

        CLEAR: begin
          state <= MARCH;
          active_flop <= 1'b1;
          mem_req <= 1'b1;
          mem_we <= 1'b1;
          mem_addr <= '0;
          mem_data <= 1'b0;
          element <= '0;
          second_op <= 1'b0;
        end

        MARCH: begin
          if (!address_done) begin
            second_op <= 1'b1;
            mem_we <= 1'b1;
            mem_data <= ~background;
          end else if (!element_done) begin
            second_op <= 1'b0;
            mem_we <= element == 3'd0;
            mem_data <= background;
            if (descending) begin
              mem_addr <= mem_addr - 1'b1;
            end else begin
              mem_addr <= mem_addr + 1'b1;
            end
          end else if (element != LAST_ELEMENT) begin
            element <= next_element;
            second_op <= 1'b0;
            mem_we <= 1'b0;
            mem_data <= next_background;
            mem_addr <= next_descending ? LAST_ADDRESS : '0;
          end else begin
            state <= DRAIN;
            mem_req <= 1'b0;
          end
        end

        // Wait until the wrappers have compared the last read.
        DRAIN: begin
          if (read_pipe == '0 && !mem_compare) begin
            state <= FINISHED;
            active_flop <= 1'b0;
            clear_lanes <= 1'b1;
            request <= 1'b0;
            done <= 1'b1;
          end
        end

        FINISHED: begin
          if (!start) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end

        // The request stays high until the clear, so that no frame starts in between.
        ABORT: begin
          if (!frame_begun) begin
            state <= IDLE;
            egress_hold <= 1'b0;
            request <= 1'b0;
            clear_lanes <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // abort
      if (!start && state != IDLE && state != FINISHED && state != ABORT) begin
        state <= ABORT;
        egress_hold <= 1'b1;
        active_flop <= 1'b0;
        mem_clear <= 1'b0;
        mem_req <= 1'b0;
      end
    end
  end

  // compare strobe, aligned with each read's data at the wrapper outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      mem_compare <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], mem_req & ~mem_we};
      mem_compare <= read_pipe[1];
    end
  end

  // The select fans out to every wrapper's input mux. We drive it from a named
  // buffer so that the mode constraints can hold its output by case analysis.
  BUFx2_ASAP7_75t_R u_active_buf (
    .A (active_flop),
    .Y (active)
  );

endmodule
