// APB registers and both crossings to the core clock. The APB side holds the configuration and
// sends all of it to the core under a four-phase handshake after every configuration write,
// after its own reset and whenever the core reports that it holds none. Status returns the other
// way: the APB side keeps requesting, and the core side samples its status on each request.
module fsp_apb_regs
  import fsp_pkg::*;
(
  // APB
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  output config_t     config_word,
  output logic        config_valid,
  input  status_t     status_word
);

  // register map, word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CLASS_ID_LO = 10'h004;
  localparam logic [9:0] WORD_CLASS_ID_HI = 10'h005;
  localparam logic [9:0] WORD_CLASS_ENABLE = 10'h006;
  localparam logic [9:0] WORD_TOLERANCE = 10'h007;
  localparam logic [9:0] WORD_FRAME_SIZE = 10'h008;
  localparam logic [9:0] WORD_OVERFLOW_FRAMES = 10'h00C;
  localparam logic [9:0] WORD_TRUNCATED_FRAMES = 10'h00D;
  localparam logic [9:0] WORD_DROPPED_FRAMES = 10'h00E;
  localparam logic [9:0] WORD_DROPPED_BEATS = 10'h00F;

  localparam logic [31:0] ID_VALUE = {24'h465350, 4'(LANES), 4'h1};
  localparam logic [TOL_BITS-1:0] TOLERANCE_RESET = 12'h010;
  localparam logic [BEAT_BITS-1:0] BEATS_RESET = 7'h7F;
  localparam logic [ROW_BITS-1:0] ROWS_RESET = 10'h3FF;

  // access decode
  logic [9:0] word;
  logic       access;
  logic       writable;
  logic       readable;
  logic       error;
  logic       write;

  assign word = paddr[11:2];
  assign access = psel && penable && !pready;

  always_comb begin
    case (word)
      WORD_CLASS_ID_LO,
      WORD_CLASS_ID_HI,
      WORD_CLASS_ENABLE,
      WORD_TOLERANCE,
      WORD_FRAME_SIZE: begin
        writable = 1'b1;
        readable = 1'b1;
      end
      WORD_ID,
      WORD_STATUS,
      WORD_OVERFLOW_FRAMES,
      WORD_TRUNCATED_FRAMES,
      WORD_DROPPED_FRAMES,
      WORD_DROPPED_BEATS: begin
        writable = 1'b0;
        readable = 1'b1;
      end
      default: begin
        writable = 1'b0;
        readable = 1'b0;
      end
    endcase
  end

  assign error = pwrite ? !writable : !readable;
  assign write = access && pwrite && writable;

  // configuration registers
  logic [31:0]          class_id_lo;
  logic [31:0]          class_id_hi;
  logic [7:0]           class_enable;
  logic [TOL_BITS-1:0]  tolerance;
  logic [BEAT_BITS-1:0] beats_minus_one;
  logic [ROW_BITS-1:0]  rows_minus_one;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      class_id_lo <= '0;
      class_id_hi <= '0;
      class_enable <= '0;
      tolerance <= TOLERANCE_RESET;
      beats_minus_one <= BEATS_RESET;
      rows_minus_one <= ROWS_RESET;
    end else if (write) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (pstrb[byte_index] && (word == WORD_CLASS_ID_LO)) begin
          class_id_lo[8*byte_index +: 8] <= pwdata[8*byte_index +: 8];
        end
        if (pstrb[byte_index] && (word == WORD_CLASS_ID_HI)) begin
          class_id_hi[8*byte_index +: 8] <= pwdata[8*byte_index +: 8];
        end
      end
      if (pstrb[0] && (word == WORD_CLASS_ENABLE)) begin
        class_enable <= pwdata[7:0];
      end
      if (pstrb[0] && (word == WORD_TOLERANCE)) begin
        tolerance[7:0] <= pwdata[7:0];
      end
      if (pstrb[1] && (word == WORD_TOLERANCE)) begin
        tolerance[11:8] <= pwdata[11:8];
      end
      if (pstrb[0] && (word == WORD_FRAME_SIZE)) begin
        beats_minus_one <= pwdata[6:0];
      end
      if (pstrb[2] && (word == WORD_FRAME_SIZE)) begin
        rows_minus_one[7:0] <= pwdata[23:16];
      end
      if (pstrb[3] && (word == WORD_FRAME_SIZE)) begin
        rows_minus_one[9:8] <= pwdata[25:24];
      end
    end
  end

  // read data and response, one wait state
  status_t     status_copy;
  logic        configured_sync;
  logic        config_current;
  logic [3:0]  busy_field;
  logic [31:0] read_data;

  assign busy_field = 4'(status_copy.lane_busy);

  always_comb begin
    case (word)
      WORD_ID: read_data = ID_VALUE;
      WORD_STATUS: read_data = {20'd0, busy_field, 7'd0, configured_sync && config_current};
      WORD_CLASS_ID_LO: read_data = class_id_lo;
      WORD_CLASS_ID_HI: read_data = class_id_hi;
      WORD_CLASS_ENABLE: read_data = {24'd0, class_enable};
      WORD_TOLERANCE: read_data = {20'd0, tolerance};
      WORD_FRAME_SIZE: read_data = {6'd0, rows_minus_one, 9'd0, beats_minus_one};
      WORD_OVERFLOW_FRAMES: read_data = status_copy.overflow_frames;
      WORD_TRUNCATED_FRAMES: read_data = status_copy.truncated_frames;
      WORD_DROPPED_FRAMES: read_data = status_copy.dropped_frames;
      WORD_DROPPED_BEATS: read_data = status_copy.dropped_beats;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access;
      pslverr <= access && error;
      prdata <= (access && !pwrite && readable) ? read_data : '0;
    end
  end

  // configuration crossing, APB side
  // The word in flight is a copy, so a write during a transfer changes nothing that the core
  // may be sampling. The write leaves config_pending set and is sent next.
  config_t config_held;
  logic    config_pending;
  logic    config_start;
  logic    config_req;
  logic    config_ack;
  logic    config_load;
  logic    config_finish;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      config_pending <= 1'b1;
    end else begin
      config_pending <= (config_pending && !config_start) || write;
    end
  end

  // The held words have no reset, because the other side may still be loading them when a
  // reset arrives. They are read only under the handshake.
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      config_held.class_id <= {class_id_hi, class_id_lo};
      config_held.class_enable <= class_enable;
      config_held.tolerance <= tolerance;
      config_held.beats_minus_one <= beats_minus_one;
      config_held.rows_minus_one <= rows_minus_one;
    end
  end

  // The core may load the held word while the request is high and until its synchronizer has
  // seen it fall, an APB reset included, so the word must not change then.
  config_held_stable: assert property (@(posedge apb_clk)
    $changed(config_held) |-> !$past(config_req || config_ack) && !$past(config_req, 2));

  fsp_handshake_request u_config_request (
    .clk    (apb_clk),
    .rst    (apb_rst),
    .send   (config_pending || !configured_sync),
    .start  (config_start),
    .finish (config_finish),
    .req    (config_req),
    .ack    (config_ack)
  );

  // The core holds the registers' values once a transfer that started after the last write
  // has been acknowledged. STATUS bit 0 reads low until then, so software can wait on it.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      config_current <= 1'b0;
    end else if (write) begin
      config_current <= 1'b0;
    end else if (config_finish && !config_pending) begin
      config_current <= 1'b1;
    end
  end

  fsp_sync #(
    .WIDTH (1)
  ) u_configured_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (config_valid),
    .q   (configured_sync)
  );

  // configuration crossing, core side
  fsp_handshake_acknowledge u_config_acknowledge (
    .clk  (core_clk),
    .rst  (core_rst),
    .req  (config_req),
    .ack  (config_ack),
    .load (config_load)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_word <= '0;
      config_valid <= 1'b0;
    end else if (config_load) begin
      config_word <= config_held;
      config_valid <= 1'b1;
    end
  end

  // status crossing
  status_t status_held;
  logic    status_req;
  logic    status_ack;
  logic    status_load;
  logic    status_finish;

  /* verilator lint_off PINCONNECTEMPTY */
  fsp_handshake_request u_status_request (
    .clk    (apb_clk),
    .rst    (apb_rst),
    .send   (1'b1),
    .start  (),
    .finish (status_finish),
    .req    (status_req),
    .ack    (status_ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fsp_handshake_acknowledge u_status_acknowledge (
    .clk  (core_clk),
    .rst  (core_rst),
    .req  (status_req),
    .ack  (status_ack),
    .load (status_load)
  );

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_held <= status_word;
    end
  end

  // The APB side may capture the held word while the acknowledge is high, a core reset
  // included, so the word must not change then.
  status_held_stable: assert property (@(posedge core_clk)
    $changed(status_held) |-> !$past(status_ack));

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_copy <= '0;
    end else if (status_finish) begin
      status_copy <= status_held;
    end
  end

endmodule
