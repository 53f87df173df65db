// Polygon stream egress. A queue of lane numbers, written at each binding, grants the lane at its
// head whole frames up to the word with lane_last. The stream leaves through a register slice
// with a skid buffer, so poly_tready only selects the skid entry and enables the output flops.
// While BIST holds the egress, only a frame that has begun is granted, and the BIST clear then
// empties the queue together with the lanes. The slice keeps its words, since they can only
// belong to a frame whose last word has been taken.
module fsp_egress
  import fsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // BIST end of run
  input  logic                 clear,
  input  logic                 hold,
  output logic                 frame_begun,

  // order queue
  input  logic                 bind_valid,
  input  logic [LANE_BITS-1:0] bind_lane,
  output logic                 order_front_valid,
  output logic [LANE_BITS-1:0] order_front_lane,

  // lane streams
  input  logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_ready,
  input  logic [63:0]          lane_data [LANES],
  input  logic [LANES-1:0]     lane_last,
  output logic                 idle,

  // polygon stream
  output logic                 poly_tvalid,
  input  logic                 poly_tready,
  output logic [63:0]          poly_tdata,
  output logic                 poly_tlast
);

  // order queue, entry 0 at the head
  logic [LANE_BITS-1:0] queue_lane [LANES];
  logic [LANES-1:0]     queue_valid;
  logic [LANE_BITS-1:0] queue_lane_next [LANES];
  logic [LANES-1:0]     queue_valid_next;
  logic                 queue_pushed;
  logic                 pop;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      if (pop && (position < LANES - 1)) begin
        queue_lane_next[position] = queue_lane[position + 1];
        queue_valid_next[position] = queue_valid[position + 1];
      end else if (pop) begin
        queue_lane_next[position] = '0;
        queue_valid_next[position] = 1'b0;
      end else begin
        queue_lane_next[position] = queue_lane[position];
        queue_valid_next[position] = queue_valid[position];
      end
    end
    queue_pushed = 1'b0;
    for (int position = 0; position < LANES; position++) begin
      if (bind_valid && !queue_pushed && !queue_valid_next[position]) begin
        queue_lane_next[position] = bind_lane;
        queue_valid_next[position] = 1'b1;
        queue_pushed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_valid <= '0;
      for (int position = 0; position < LANES; position++) begin
        queue_lane[position] <= '0;
      end
    end else begin
      queue_valid <= queue_valid_next;
      for (int position = 0; position < LANES; position++) begin
        queue_lane[position] <= queue_lane_next[position];
      end
    end
  end

  assign order_front_valid = queue_valid[0];
  assign order_front_lane = queue_lane[0];

  // grant to the head lane
  logic        skid_valid;
  logic        grant;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        take;

  assign grant = queue_valid[0] && !skid_valid && (frame_begun || !(hold || clear));
  assign in_valid = lane_valid[queue_lane[0]];
  assign in_data = lane_data[queue_lane[0]];
  assign in_last = lane_last[queue_lane[0]];
  assign take = grant && in_valid;
  assign pop = take && in_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = grant && (queue_lane[0] == LANE_BITS'(lane));
    end
  end

  // head frame begun
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begun <= 1'b0;
    end else if (take) begin
      frame_begun <= !in_last;
    end
  end

  // register slice with skid buffer
  logic [63:0] skid_data;
  logic        skid_last;
  logic        load_out;

  assign load_out = !poly_tvalid || poly_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      poly_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      poly_tvalid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      poly_tdata <= '0;
      poly_tlast <= 1'b0;
    end else if (load_out && (skid_valid || take)) begin
      poly_tdata <= skid_valid ? skid_data : in_data;
      poly_tlast <= skid_valid ? skid_last : in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (take) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  assign idle = !queue_valid[0] && !poly_tvalid && !skid_valid;

endmodule
