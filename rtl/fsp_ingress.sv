// Mask port ingress. Each beat is registered at the port and decided in the next cycle against
// the camera map: it binds a new frame to a free lane, passes to the lane that owns its frame,
// truncates a restarted frame or is dropped. The beat is then matched against its lane's class
// IDs and queued for credit-based dispatch. A start-of-frame that must wait for a lane is parked
// in one of two hold slots, with mask_ready low, until the lane that will be freed next is free.
module fsp_ingress
  import fsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // mask port
  input  logic                 mask_valid,
  output logic                 mask_ready,
  input  logic [127:0]         mask_labels,
  input  logic [3:0]           mask_camera,
  input  logic                 mask_sof,
  input  logic                 mask_eor,

  // configuration
  input  config_t              config_word,
  input  logic                 config_valid,

  // BIST
  input  logic                 bist_request,
  input  logic                 bist_active,
  input  logic                 bist_clear_lanes,
  output logic                 bist_quiet,

  // lanes
  output dispatch_t            dispatch [LANES],
  output logic [LANES-1:0]     dispatch_valid,
  input  logic [LANES-1:0]     lane_credit,
  input  logic [LANES-1:0]     lane_done,
  input  logic [LANES-1:0]     lane_overflow,

  // egress
  output logic                 bind_valid,
  output logic [LANE_BITS-1:0] bind_lane,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 order_front_valid,
  input  logic [LANE_BITS-1:0] order_front_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 egress_idle,

  // status
  output status_t              status_word
);

  typedef struct packed {
    logic [127:0] labels;
    logic [3:0]   camera;
    logic         sof;
    logic         eor;
  } beat_t;

  localparam int FIFO_DEPTH = 8;

  // port registers
  // The mask inputs go into flops with no reset or enable in front, since the port leaves
  // about 400 ps to the first flop. The ready that was shown with the beat qualifies it.
  beat_t port_beat;
  logic  port_valid;
  logic  port_ready;
  logic  port_taken;

  always_ff @(posedge clk) begin
    port_valid <= mask_valid;
    port_beat.labels <= mask_labels;
    port_beat.camera <= mask_camera;
    port_beat.sof <= mask_sof;
    port_beat.eor <= mask_eor;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= mask_ready;
    end
  end

  assign port_taken = port_valid && port_ready;

  // hold slots
  // Two slots park a start-of-frame that waits and the beat behind it. A free slot copies the
  // port registers and the configuration on every cycle, so the wide registers never wait for
  // the decision and only the valid bits and the read pointer do. A parked start-of-frame binds
  // with the configuration of the cycle it was taken in, since its frame started at the port.
  beat_t      hold_beat [2];
  config_t    hold_config [2];
  logic [1:0] hold_valid;
  logic       hold_read;
  logic       holding;
  logic       holding_labels;
  logic       current_valid;
  beat_t      current;

  beat_t      hold_head;
  config_t    current_config;

  assign current_valid = holding || port_taken;
  assign hold_head = hold_beat[hold_read];
  assign current_config = holding ? hold_config[hold_read] : config_word;

  always_comb begin
    if (holding) begin
      current.camera = hold_head.camera;
      current.sof = hold_head.sof;
      current.eor = hold_head.eor;
    end else begin
      current.camera = port_beat.camera;
      current.sof = port_beat.sof;
      current.eor = port_beat.eor;
    end
    if (holding_labels) begin
      current.labels = hold_head.labels;
    end else begin
      current.labels = port_beat.labels;
    end
  end

  // camera map, decided per camera
  logic [CAMERAS-1:0]           camera_open;
  logic [LANE_BITS-1:0]         camera_lane [CAMERAS];
  logic [ROW_BITS-1:0]          camera_rows_left [CAMERAS];
  logic [FRAME_NUMBER_BITS-1:0] frame_number [CAMERAS];
  logic [CAMERAS-1:0]           camera_hit;
  logic [CAMERAS-1:0]           camera_restart;
  logic [CAMERAS-1:0]           camera_start;
  logic [CAMERAS-1:0]           camera_bind;
  logic [CAMERAS-1:0]           camera_advance;
  logic [CAMERAS-1:0]           camera_pass;
  logic [CAMERAS-1:0]           camera_last_row;
  logic [CAMERAS-1:0]           camera_close;
  logic                         camera_valid;
  logic [LANE_BITS-1:0]         current_lane;
  logic [ROW_BITS-1:0]          current_rows_left;
  logic [FRAME_NUMBER_BITS-1:0] current_frame_number;

  // lane state
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     lane_complete;
  logic [LANES-1:0]     lane_open;
  logic [7:0][7:0]      lane_class_id [LANES];
  logic [7:0]           lane_class_enable [LANES];
  frame_info_t          lane_info [LANES];
  logic                 any_free;
  logic [LANE_BITS-1:0] free_lane;

  assign lane_open = lane_busy & ~lane_complete;
  assign any_free = (lane_busy != {LANES{1'b1}});

  always_comb begin
    free_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_busy[lane]) begin
        free_lane = LANE_BITS'(lane);
      end
    end
  end

  // release order
  // Lanes in binding order, popped when the oldest one is freed. Frames are sent in this order,
  // so the front is the lane that will be freed next. We keep our own copy rather than the
  // egress queue's front because that one moves on when the trailer is sent, a cycle or two
  // before the lane's done pulse arrives here.
  logic [LANE_BITS-1:0] release_lane [LANES];
  logic [LANES-1:0]     release_valid;
  logic                 release_pop;
  logic                 head_complete;

  assign release_pop = release_valid[0] && lane_done[release_lane[0]];
  assign head_complete = release_valid[0] && lane_complete[release_lane[0]];

  // decision
  logic config_single_row;
  logic starting;
  logic restart;
  logic binding;
  logic stall;
  logic drop_frame;
  logic drop_beat;
  logic pass;
  logic stay;
  logic consume;
  logic current_open;
  logic sof_frame_end;

  assign camera_valid = (current.camera < 4'(CAMERAS));
  assign config_single_row = (current_config.rows_minus_one == '0);
  assign sof_frame_end = current.eor && config_single_row;

  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      camera_hit[camera] = current_valid && (current.camera == 4'(camera));
      camera_last_row[camera] = (camera_rows_left[camera] == '0);
      camera_restart[camera] = camera_hit[camera] && current.sof && camera_open[camera];
      camera_start[camera] = camera_hit[camera] && current.sof && !camera_open[camera];
      camera_bind[camera] = camera_start[camera] && any_free;
      camera_advance[camera] = camera_start[camera] && (any_free || !head_complete);
      camera_pass[camera] = camera_hit[camera] && !current.sof && camera_open[camera];
      camera_close[camera] = camera_restart[camera] || (camera_pass[camera] && current.eor && camera_last_row[camera]);
    end
  end

  always_comb begin
    current_lane = '0;
    current_rows_left = '0;
    current_frame_number = '0;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (current.camera == 4'(camera)) begin
        current_lane = camera_lane[camera];
        current_rows_left = camera_rows_left[camera];
        current_frame_number = frame_number[camera];
      end
    end
  end

  assign current_open = ((camera_hit & camera_open) != '0);
  assign starting = (camera_start != '0);
  assign restart = (camera_restart != '0);
  assign binding = (camera_bind != '0);
  assign pass = (camera_pass != '0);
  assign stall = starting && !any_free && head_complete;
  assign drop_frame = starting && !any_free && !head_complete;
  assign drop_beat = (current_valid && !camera_valid) || (current_valid && !current.sof && !current_open) || drop_frame;
  assign stay = restart || stall;
  assign consume = current_valid && !stay;

  // BIST truncation, one open lane a cycle once no beat is left to decide
  logic [3:0]           fifo_count;
  logic                 match_valid;
  logic                 bist_truncate;
  logic [LANE_BITS-1:0] truncate_lane;

  assign bist_truncate = bist_request && !mask_ready && !current_valid && (lane_open != '0) && ((5'(fifo_count) + 5'(match_valid)) < 5'(FIFO_DEPTH));

  /* verilator lint_off UNUSEDSIGNAL */
  frame_info_t truncate_info;
  /* verilator lint_on UNUSEDSIGNAL */

  assign truncate_info = lane_info[truncate_lane];

  always_comb begin
    truncate_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_open[lane]) begin
        truncate_lane = LANE_BITS'(lane);
      end
    end
  end

  // hold slot update
  logic [1:0] hold_valid_next;
  logic       hold_read_next;
  logic       park;
  logic       park_slot;

  assign park = port_taken && (holding || stay);
  assign park_slot = holding ? !hold_read : hold_read;

  always_comb begin
    hold_valid_next = hold_valid;
    hold_read_next = hold_read;
    if (holding && consume) begin
      hold_valid_next[hold_read] = 1'b0;
      hold_read_next = !hold_read;
    end
    if (park) begin
      hold_valid_next[park_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear_lanes) begin
      hold_valid <= '0;
      hold_read <= 1'b0;
      holding <= 1'b0;
      holding_labels <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      hold_read <= hold_read_next;
      holding <= (hold_valid_next != 2'b00);
      holding_labels <= (hold_valid_next != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rst) begin
        hold_beat[slot] <= '0;
        hold_config[slot] <= '0;
      end else if (!hold_valid[slot]) begin
        hold_beat[slot] <= port_beat;
        hold_config[slot] <= config_word;
      end
    end
  end

  // camera map update
  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (rst || bist_clear_lanes) begin
        camera_open[camera] <= 1'b0;
      end else if (camera_bind[camera]) begin
        camera_open[camera] <= !sof_frame_end;
      end else if (camera_close[camera]) begin
        camera_open[camera] <= 1'b0;
      end else if (bist_truncate && (truncate_info.camera == 4'(camera))) begin
        camera_open[camera] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (rst) begin
        camera_lane[camera] <= '0;
        camera_rows_left[camera] <= '0;
      end else if (camera_bind[camera]) begin
        camera_lane[camera] <= free_lane;
        camera_rows_left[camera] <= current_config.rows_minus_one - ROW_BITS'(current.eor);
      end else if (camera_pass[camera] && current.eor) begin
        camera_rows_left[camera] <= current_rows_left - ROW_BITS'(1);
      end
    end
  end

  // frame numbers, advanced by every start-of-frame that binds or is dropped
  logic [FRAME_NUMBER_BITS-1:0] next_frame_number;

  assign next_frame_number = current_frame_number + FRAME_NUMBER_BITS'(1);

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (rst) begin
        frame_number[camera] <= '0;
      end else if (camera_advance[camera]) begin
        frame_number[camera] <= next_frame_number;
      end
    end
  end

  // lane state update
  logic [LANES-1:0] lane_close;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_close[lane] = bist_truncate && (truncate_lane == LANE_BITS'(lane));
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (camera_close[camera] && (camera_lane[camera] == LANE_BITS'(lane))) begin
          lane_close[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || bist_clear_lanes) begin
        lane_busy[lane] <= 1'b0;
        lane_complete[lane] <= 1'b0;
      end else if (binding && (free_lane == LANE_BITS'(lane))) begin
        lane_busy[lane] <= 1'b1;
        lane_complete[lane] <= sof_frame_end;
      end else begin
        if (lane_done[lane]) begin
          lane_busy[lane] <= 1'b0;
        end
        if (lane_close[lane]) begin
          lane_complete[lane] <= 1'b1;
        end
      end
    end
  end

  // configuration snapshot of each lane
  // A free lane copies the beat's configuration, camera and frame number on every cycle and
  // stops when it is bound, so it holds the values that its start-of-frame was taken with.
  frame_info_t binding_info;

  assign binding_info = {current.camera, current_frame_number, current_config.tolerance, current_config.beats_minus_one, current_config.rows_minus_one};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_class_id[lane] <= '0;
        lane_class_enable[lane] <= '0;
        lane_info[lane] <= '0;
      end else if (!lane_busy[lane]) begin
        lane_class_id[lane] <= current_config.class_id;
        lane_class_enable[lane] <= current_config.class_enable;
        lane_info[lane] <= binding_info;
      end
    end
  end

  // release order update
  logic [LANE_BITS-1:0] release_lane_next [LANES];
  logic [LANES-1:0]     release_valid_next;
  logic                 release_pushed;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      if (release_pop && (position < LANES - 1)) begin
        release_lane_next[position] = release_lane[position + 1];
        release_valid_next[position] = release_valid[position + 1];
      end else if (release_pop) begin
        release_lane_next[position] = '0;
        release_valid_next[position] = 1'b0;
      end else begin
        release_lane_next[position] = release_lane[position];
        release_valid_next[position] = release_valid[position];
      end
    end
    release_pushed = 1'b0;
    for (int position = 0; position < LANES; position++) begin
      if (binding && !release_pushed && !release_valid_next[position]) begin
        release_lane_next[position] = free_lane;
        release_valid_next[position] = 1'b1;
        release_pushed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear_lanes) begin
      release_valid <= '0;
    end else begin
      release_valid <= release_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear_lanes) begin
      for (int position = 0; position < LANES; position++) begin
        release_lane[position] <= '0;
      end
    end else begin
      for (int position = 0; position < LANES; position++) begin
        release_lane[position] <= release_lane_next[position];
      end
    end
  end

  // binding to the egress order queue
  always_ff @(posedge clk) begin
    if (rst || bist_clear_lanes) begin
      bind_valid <= 1'b0;
      bind_lane <= '0;
    end else begin
      bind_valid <= binding;
      bind_lane <= free_lane;
    end
  end

  // match stage
  logic                 match_truncate;
  logic [LANE_BITS-1:0] match_lane;
  logic                 match_sof;
  logic                 match_eor;
  logic [127:0]         match_labels;
  logic [7:0][7:0]      match_class_id;
  logic [7:0]           match_class_enable;
  logic [15:0]          match_drivable;

  always_ff @(posedge clk) begin
    if (rst || bist_clear_lanes) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= pass || binding || restart || bist_truncate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_truncate <= 1'b0;
      match_sof <= 1'b0;
      match_eor <= 1'b0;
      match_labels <= '0;
      match_lane <= '0;
      match_class_id <= '0;
      match_class_enable <= '0;
    end else begin
      match_truncate <= restart || bist_truncate;
      match_sof <= binding;
      match_eor <= current.eor;
      match_labels <= current.labels;
      if (bist_truncate) begin
        match_lane <= truncate_lane;
      end else if (starting) begin
        match_lane <= free_lane;
      end else begin
        match_lane <= current_lane;
      end
      // A start-of-frame that reaches the FIFO is one that binds, and it takes the configuration
      // that its lane copies in the same cycle.
      if (current.sof) begin
        match_class_id <= current_config.class_id;
        match_class_enable <= current_config.class_enable;
      end else begin
        match_class_id <= lane_class_id[current_lane];
        match_class_enable <= lane_class_enable[current_lane];
      end
    end
  end

  fsp_ingress_classify u_classify (
    .labels       (match_labels),
    .class_id     (match_class_id),
    .class_enable (match_class_enable),
    .drivable     (match_drivable)
  );

  // beat FIFO and dispatch
  fsp_ingress_dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .clear          (bist_clear_lanes),
    .write_valid    (match_valid),
    .write_truncate (match_truncate),
    .write_lane     (match_lane),
    .write_mask     (match_drivable),
    .write_sof      (match_sof),
    .write_eor      (match_eor),
    .count          (fifo_count),
    .lane_info      (lane_info),
    .dispatch       (dispatch),
    .dispatch_valid (dispatch_valid),
    .lane_credit    (lane_credit)
  );

  // mask_ready
  // The FIFO must take every entry that can still come: the match stage, the beat under
  // decision, and the beats taken at the next two edges, two entries each since a restart
  // adds a truncate.
  logic [4:0] committed;
  logic       ready_next;

  assign committed = 5'(fifo_count) + 5'(match_valid) + 5'(current_valid) + (mask_ready ? 5'd2 : 5'd0) + 5'd2;
  assign ready_next = config_valid && !bist_request && !bist_active && !bist_clear_lanes && (hold_valid_next == 2'b00) && (committed <= 5'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_ready <= 1'b0;
    end else begin
      mask_ready <= ready_next;
    end
  end

  // BIST quiet
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_quiet <= 1'b0;
    end else begin
      bist_quiet <= bist_request && !mask_ready && !current_valid && !match_valid && (fifo_count == 4'd0) && (lane_busy == '0) && egress_idle;
    end
  end

  // status
  fsp_ingress_status u_status (
    .clk           (clk),
    .rst           (rst),
    .overflow      (lane_overflow),
    .truncated     (restart || bist_truncate),
    .dropped_frame (drop_frame),
    .dropped_beat  (drop_beat),
    .lane_busy     (lane_busy),
    .status_word   (status_word)
  );

endmodule
