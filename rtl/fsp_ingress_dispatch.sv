// Beat FIFO between the class match and the lanes. The head entry goes to its lane when the
// lane has a credit left. Each lane may hold eight entries that it has not yet returned.
module fsp_ingress_dispatch
  import fsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  // entries from the class match
  input  logic                 write_valid,
  input  logic                 write_truncate,
  input  logic [LANE_BITS-1:0] write_lane,
  input  logic [15:0]          write_mask,
  input  logic                 write_sof,
  input  logic                 write_eor,
  output logic [3:0]           count,

  // lanes
  input  frame_info_t          lane_info [LANES],
  output dispatch_t            dispatch [LANES],
  output logic [LANES-1:0]     dispatch_valid,
  input  logic [LANES-1:0]     lane_credit
);

  localparam int DEPTH = 8;
  localparam int CREDITS = 8;

  typedef struct packed {
    logic                 truncate;
    logic [LANE_BITS-1:0] lane;
    logic [15:0]          mask;
    logic                 sof;
    logic                 eor;
  } entry_t;

  // beat FIFO
  entry_t     entries [DEPTH];
  entry_t     head;
  entry_t     incoming;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       pop;

  assign head = entries[read_pointer];
  assign incoming = {write_truncate, write_lane, write_mask, write_sof, write_eor};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (write_valid) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(write_valid) - 4'(pop);
    end
  end

  // credits
  // Returned credits are registered first because they come from the far lanes.
  logic [LANES-1:0] credit_returned;
  logic [3:0]       outstanding [LANES];
  logic [LANES-1:0] room;
  logic [LANES-1:0] send;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      room[lane] = (outstanding[lane] != 4'(CREDITS));
    end
  end

  assign pop = (count != 4'd0) && room[head.lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      send[lane] = pop && (head.lane == LANE_BITS'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= lane_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || clear) begin
        outstanding[lane] <= '0;
      end else begin
        outstanding[lane] <= outstanding[lane] + 4'(send[lane]) - 4'(credit_returned[lane]);
      end
    end
  end

  // dispatch registers, one set per lane
  logic [LANES-1:0] sent_truncate;
  logic [15:0]      sent_mask [LANES];
  logic [LANES-1:0] sent_sof;
  logic [LANES-1:0] sent_eor;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        sent_truncate[lane] <= 1'b0;
        sent_mask[lane] <= '0;
        sent_sof[lane] <= 1'b0;
        sent_eor[lane] <= 1'b0;
      end else if (send[lane]) begin
        sent_truncate[lane] <= head.truncate;
        sent_mask[lane] <= head.mask;
        sent_sof[lane] <= head.sof;
        sent_eor[lane] <= head.eor;
      end
    end
  end

  // The frame settings come straight from the lane's snapshot, which holds still from the
  // binding until the lane is released, so only the start-of-frame entry needs them.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dispatch[lane] = {sent_truncate[lane] ? DISPATCH_TRUNCATE : DISPATCH_BEAT, sent_mask[lane], sent_sof[lane], sent_eor[lane], lane_info[lane]};
    end
  end

endmodule
