// Segment measure pipeline of the simplifier.
// A vertex p entering at the input leaves m(p) nine cycles later, the squared distance from p to
// the segment a to b times L2, in exact integers. A threshold entry (p = b) goes first in every
// segment, loads L2 and S on its way and leaves T*T*S. In unit mode every vertex gives |p - a|^2.
module fsp_simplifier_measure
  import fsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,

  // segment and tolerance, stable while entries are in flight
  input  logic [COORD_BITS-1:0] segment_ax,
  input  logic [COORD_BITS-1:0] segment_ay,
  input  logic [COORD_BITS-1:0] segment_bx,
  input  logic [COORD_BITS-1:0] segment_by,
  input  logic                  unit_mode,
  input  logic [TOL_BITS-1:0]   tolerance,

  // entry in
  input  logic                  in_valid,
  input  logic                  in_threshold,
  input  logic [COORD_BITS-1:0] in_x,
  input  logic [COORD_BITS-1:0] in_y,

  // measure out
  output logic                  out_valid,
  output logic                  out_threshold,
  output logic [46:0]           out_measure,

  output logic                  busy
);

  typedef enum logic [1:0] {
    CASE_UNIT,
    CASE_NEAR_A,
    CASE_NEAR_B,
    CASE_CROSS
  } measure_case_t;

  // stage valid and threshold flag
  logic [9:1]         valid;
  logic [9:1]         threshold;

  // offsets from a at the input
  logic signed [12:0] dx;
  logic signed [12:0] dy;
  logic signed [12:0] px;
  logic signed [12:0] py;

  // shared 13x13 pair
  logic signed [12:0] first_a;
  logic signed [12:0] first_b;
  logic signed [12:0] second_a;
  logic signed [12:0] second_b;
  logic signed [23:0] first_product;
  logic signed [23:0] second_product;

  // S, which is L2 or 1
  logic [23:0]        scale;
  logic               length_zero;

  // stage 3, case
  logic signed [24:0] dot;
  // only the signs are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] dot_less_one;
  logic signed [25:0] dot_less_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               dot_before_a;
  logic               dot_after_b;
  measure_case_t      measure_case;
  logic signed [12:0] qx;
  logic signed [12:0] qy;
  logic               cross3;
  logic               unit3;

  // stage 4
  logic               cross4;
  logic               unit4;

  // stage 5, wide operands
  logic [23:0]        sum;
  logic [23:0]        difference;
  logic [23:0]        negated;
  logic               negative;
  logic [23:0]        base;
  logic [23:0]        wide_x;

  // shared 24x8 multiplier, stages 6 to 8, high byte of the second operand first
  logic [23:0]        wide_y_bytes;
  logic [31:0]        slice;
  logic [46:0]        accumulator;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
      threshold <= '0;
    end else begin
      valid <= {valid[8:1], in_valid};
      threshold <= {threshold[8:1], in_valid && in_threshold};
    end
  end

  // stage 1
  assign dx = signed'({1'b0, segment_bx}) - signed'({1'b0, segment_ax});
  assign dy = signed'({1'b0, segment_by}) - signed'({1'b0, segment_ay});
  assign px = signed'({1'b0, in_x}) - signed'({1'b0, segment_ax});
  assign py = signed'({1'b0, in_y}) - signed'({1'b0, segment_ay});

  // shared 13x13 pair: dot products in stage 2, the case's products in stage 4
  // The pair loads (dx, px) and (dy, py) in stage 1 and holds them through stage 3, which builds
  // the case's operands from them. Entries must come at least three cycles apart, or two of them
  // would meet on this pair or on the 24x8 multiplier below. The walk never reads faster. The
  // threshold entry takes T and T here, and 0 on the second multiplier, so its sum is T*T.
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      if (threshold[2]) begin
        first_a <= signed'({1'b0, tolerance});
        first_b <= signed'({1'b0, tolerance});
        second_a <= '0;
      end else begin
        case (measure_case)
          CASE_NEAR_B: begin
            first_a <= qx;
            first_b <= qx;
            second_a <= qy;
            second_b <= qy;
          end
          CASE_CROSS: begin
            first_b <= second_b;
            second_b <= first_b;
          end
          default: begin
            first_a <= first_b;
            second_a <= second_b;
          end
        endcase
      end
    end else if (!valid[1]) begin
      first_a <= dx;
      first_b <= px;
      second_a <= dy;
      second_b <= py;
    end
  end

  always_ff @(posedge clk) begin
    first_product <= first_a * first_b;
    second_product <= second_a * second_b;
  end

  // stage 3
  // Both comparisons come from three-operand sums, so neither waits for the dot product's carry.
  // The threshold entry is b itself, so its dot product is L2, and its case is ignored since it
  // still sees the previous segment's S. S stands in for L2 in the second comparison, since they
  // differ only when L2 = 0, which is the unit case.
  assign dot = first_product + second_product;
  assign dot_less_one = 26'(first_product) + 26'(second_product) - 26'sd1;
  assign dot_less_length = 26'(first_product) + 26'(second_product) - signed'({2'b0, scale});
  assign dot_before_a = dot_less_one[25];
  assign dot_after_b = !dot_less_length[25];
  assign qx = first_b - first_a;
  assign qy = second_b - second_a;

  always_comb begin
    if (unit_mode || length_zero) begin
      measure_case = CASE_UNIT;
    end else if (dot_before_a) begin
      measure_case = CASE_NEAR_A;
    end else if (dot_after_b) begin
      measure_case = CASE_NEAR_B;
    end else begin
      measure_case = CASE_CROSS;
    end
  end

  always_ff @(posedge clk) begin
    if (threshold[2]) begin
      length_zero <= dot == 0;
      scale <= (dot == 0) ? 24'd1 : dot[23:0];
    end
  end

  always_ff @(posedge clk) begin
    cross3 <= measure_case == CASE_CROSS && !threshold[2];
    unit3 <= measure_case == CASE_UNIT && !threshold[2];
  end

  // stage 4
  always_ff @(posedge clk) begin
    cross4 <= cross3;
    unit4 <= unit3;
  end

  // stage 5
  // The three results are formed side by side, so the magnitude of the cross product costs no
  // second carry chain.
  assign sum = first_product[23:0] + second_product[23:0];
  assign difference = first_product[23:0] - second_product[23:0];
  assign negated = second_product[23:0] - first_product[23:0];
  assign negative = first_product < second_product;

  always_comb begin
    if (!cross4) begin
      base = sum;
    end else if (negative) begin
      base = negated;
    end else begin
      base = difference;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      wide_x <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      if (cross4) begin
        wide_y_bytes <= base;
      end else if (unit4) begin
        wide_y_bytes <= 24'd1;
      end else begin
        wide_y_bytes <= scale;
      end
    end else begin
      wide_y_bytes <= {wide_y_bytes[15:0], 8'd0};
    end
  end

  // shared 24x8 multiplier and its accumulator
  always_ff @(posedge clk) begin
    slice <= wide_x * wide_y_bytes[23:16];
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      accumulator <= {15'd0, slice};
    end else begin
      accumulator <= {accumulator[38:0], 8'd0} + {15'd0, slice};
    end
  end

  assign out_valid = valid[9];
  assign out_threshold = threshold[9];
  assign out_measure = accumulator;
  assign busy = |valid;

endmodule
