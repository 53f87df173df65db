package fsp_pkg;

  // lane count, 3 or 4
  localparam int LANES = 3;
  localparam int LANE_BITS = 2;
  localparam int CAMERAS = 12;

  // frame geometry
  localparam int COORD_BITS = 12;
  localparam int BEAT_BITS = 7;
  localparam int ROW_BITS = 10;
  localparam int TOL_BITS = 12;
  localparam int FRAME_NUMBER_BITS = 16;

  // lane capacities
  localparam int ENDS_PER_ROW = 64;
  localparam int CHAINS_PER_FRAME = 64;
  localparam int CHAIN_BITS = 6;
  localparam int POINT_WORDS = 2048;
  localparam int POINT_ADDR_BITS = 11;
  localparam int STACK_DEPTH = 64;

  // merge window of a chain end, kept in its table word
  localparam int MERGE_ROWS = 15;
  localparam int OFFSET_BITS = 7;
  localparam int BOUND_BITS = 5;

  typedef struct packed {
    logic [3:0]             rows;
    logic [OFFSET_BITS-1:0] offset;
    logic [3:0]             lower_row;
    logic [1:0]             lower_residue;
    logic [3:0]             upper_row;
    logic [1:0]             upper_residue;
  } merge_window_t;

  // parts of the merge test that a window gives before the new vertex is known
  localparam int LIMIT_BITS = 13;

  typedef struct packed {
    logic [BOUND_BITS-1:0] slack;
    logic [LIMIT_BITS-1:0] lower_limit;
    logic [LIMIT_BITS-1:0] upper_limit;
  } merge_limits_t;

  // point-store word
  localparam int POINT_WORD_BITS = 39;
  localparam int PW_X_LSB = 0;
  localparam int PW_Y_LSB = 12;
  localparam int PW_KEEP_BIT = 24;
  localparam int PW_NEXT_LSB = 28;

  // output word types in poly_tdata[63:62]
  localparam logic [1:0] WORD_VERTEX = 2'b00;
  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_TRAILER = 2'b10;

  // configuration word held from the APB side
  typedef struct packed {
    logic [7:0][7:0] class_id;
    logic [7:0] class_enable;
    logic [TOL_BITS-1:0] tolerance;
    logic [BEAT_BITS-1:0] beats_minus_one;
    logic [ROW_BITS-1:0] rows_minus_one;
  } config_t;

  // per-frame settings carried with a start-of-frame to its lane
  typedef struct packed {
    logic [3:0] camera;
    logic [FRAME_NUMBER_BITS-1:0] frame_number;
    logic [TOL_BITS-1:0] tolerance;
    logic [BEAT_BITS-1:0] beats_minus_one;
    logic [ROW_BITS-1:0] rows_minus_one;
  } frame_info_t;

  // dispatch commands from ingress to a lane
  typedef enum logic [1:0] {
    DISPATCH_BEAT = 2'd0,
    DISPATCH_TRUNCATE = 2'd1
  } dispatch_kind_t;

  typedef struct packed {
    dispatch_kind_t kind;
    logic [15:0] mask;
    logic sof;
    logic eor;
    frame_info_t info;
  } dispatch_t;

  // status counters returned to the APB side
  typedef struct packed {
    logic [31:0] overflow_frames;
    logic [31:0] truncated_frames;
    logic [31:0] dropped_frames;
    logic [31:0] dropped_beats;
    logic [LANES-1:0] lane_busy;
  } status_t;

endpackage
