// Status counters of the ingress, cleared only by the core reset
module fsp_ingress_status
  import fsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] overflow,
  input  logic             truncated,
  input  logic             dropped_frame,
  input  logic             dropped_beat,
  input  logic [LANES-1:0] lane_busy,
  output status_t          status_word
);

  // Events are registered before the adders so that the counters sit outside the decision path.
  logic [LANES-1:0] overflow_q;
  logic             truncated_q;
  logic             dropped_frame_q;
  logic             dropped_beat_q;
  logic [2:0]       overflow_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= '0;
      truncated_q <= 1'b0;
      dropped_frame_q <= 1'b0;
      dropped_beat_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
      truncated_q <= truncated;
      dropped_frame_q <= dropped_frame;
      dropped_beat_q <= dropped_beat;
    end
  end

  always_comb begin
    overflow_events = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_events = overflow_events + 3'(overflow_q[lane]);
    end
  end

  // counters
  logic [31:0] overflow_frames;
  logic [31:0] truncated_frames;
  logic [31:0] dropped_frames;
  logic [31:0] dropped_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_frames <= '0;
      truncated_frames <= '0;
      dropped_frames <= '0;
      dropped_beats <= '0;
    end else begin
      overflow_frames <= overflow_frames + 32'(overflow_events);
      truncated_frames <= truncated_frames + 32'(truncated_q);
      dropped_frames <= dropped_frames + 32'(dropped_frame_q);
      dropped_beats <= dropped_beats + 32'(dropped_beat_q);
    end
  end

  assign status_word.overflow_frames = overflow_frames;
  assign status_word.truncated_frames = truncated_frames;
  assign status_word.dropped_frames = dropped_frames;
  assign status_word.dropped_beats = dropped_beats;
  assign status_word.lane_busy = lane_busy;

endmodule
