// Merge window test of a continue: whether the new vertex N replaces the end's last vertex L.
// Only the column step s from L depends on N. The end brings the terms that do not, formed
// before it reached the queue head, so the test is a subtraction, three short products and
// their compares. The window that L leaves behind when it is replaced does not depend on N
// apart from its offset, and forms beside the test.
module fsp_linker_window
  import fsp_pkg::*;
(
  input  logic [BOUND_BITS-1:0]  bound,
  input  logic [COORD_BITS-1:0]  last_x,
  input  logic [COORD_BITS-1:0]  new_x,
  // the residues are decoded already
  /* verilator lint_off UNUSEDSIGNAL */
  input  merge_window_t          window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [OFFSET_BITS:0]   lower_offset,
  input  logic [OFFSET_BITS:0]   upper_offset,
  input  merge_limits_t          limits,
  output logic                   merges,
  output logic                   step_fits,
  output merge_window_t          merged,
  output logic [OFFSET_BITS:0]   merged_lower,
  output logic [OFFSET_BITS:0]   merged_upper
);

  localparam int TEST_BITS = 14;
  localparam int TERM_BITS = 18;

  typedef logic signed [TEST_BITS-1:0] test_t;
  typedef logic signed [TERM_BITS-1:0] term_t;

  // step from L
  logic signed [COORD_BITS+1:0] step;
  logic signed [COORD_BITS+1:0] reach_offset;
  logic signed [7:0]            short_step;

  assign step = signed'({2'b00, new_x}) - signed'({2'b00, last_x});
  assign reach_offset = step + (COORD_BITS + 2)'(signed'(window.offset));
  assign short_step = step[7:0];

  // tests 1 to 3
  logic window_open;
  logic within_cap;
  logic offset_fits;

  assign window_open = window.rows != '0;
  assign within_cap = window.rows < 4'(MERGE_ROWS);
  assign offset_fits = reach_offset >= -14'sd64 && reach_offset <= 14'sd63;
  assign step_fits = step >= -14'sd64 && step <= 14'sd63;

  // tests 4 to 6
  // The step is cut to eight bits, which holds it exactly whenever test 3 passes.
  // At m = 1 the stored lines and offsets of A and C are zero, so tests 5 and 6 pass.
  test_t scaled_step;
  test_t rows;
  test_t offset;
  test_t lower_row;
  test_t upper_row;
  test_t lower_limit;
  test_t upper_limit;
  test_t slack;
  logic  near_last;
  logic  near_lower;
  logic  near_upper;

  assign scaled_step = TEST_BITS'(short_step);
  assign rows = TEST_BITS'(window.rows);
  assign offset = TEST_BITS'(signed'(window.offset));
  assign lower_row = TEST_BITS'(window.lower_row);
  assign upper_row = TEST_BITS'(window.upper_row);
  assign lower_limit = TEST_BITS'(signed'(limits.lower_limit));
  assign upper_limit = TEST_BITS'(signed'(limits.upper_limit));
  assign slack = TEST_BITS'(limits.slack);

  assign near_last = scaled_step * rows - offset + slack >= 14'sd0
                     && scaled_step * rows - offset - slack <= 14'sd0;
  assign near_lower = scaled_step * lower_row - lower_limit + slack >= 14'sd0;
  assign near_upper = scaled_step * upper_row - upper_limit - slack <= 14'sd0;

  assign merges = window_open && within_cap && offset_fits && near_last && near_lower && near_upper;

  // window after a merge
  // L takes a side when its bound there is at least as tight as the old one,
  // so on a tie the later vertex binds. At m = 1 it takes both. For A the test
  // is (16 d - b) jA >= (16 a - b) m, where d jA - a m is a less the lower limit.
  term_t margin;
  term_t lower_spread;
  term_t upper_spread;
  term_t lower_excess;
  term_t upper_excess;
  logic  lower_taken;
  logic  upper_taken;

  assign margin = TERM_BITS'(bound);
  assign lower_spread = TERM_BITS'(signed'(lower_offset)) - TERM_BITS'(lower_limit);
  assign upper_spread = TERM_BITS'(signed'(upper_offset)) - TERM_BITS'(upper_limit);
  assign lower_excess = 18'sd16 * lower_spread + margin * TERM_BITS'(rows - lower_row);
  assign upper_excess = 18'sd16 * upper_spread + margin * TERM_BITS'(upper_row - rows);
  assign lower_taken = lower_excess >= 18'sd0;
  assign upper_taken = upper_excess <= 18'sd0;

  assign merged_lower = lower_taken ? (OFFSET_BITS + 1)'(signed'(window.offset)) : lower_offset;
  assign merged_upper = upper_taken ? (OFFSET_BITS + 1)'(signed'(window.offset)) : upper_offset;

  always_comb begin
    merged.rows = window.rows + 4'd1;
    merged.offset = reach_offset[OFFSET_BITS-1:0];
    merged.lower_row = lower_taken ? window.rows : window.lower_row;
    merged.lower_residue = merged_lower[1:0];
    merged.upper_row = upper_taken ? window.rows : window.upper_row;
    merged.upper_residue = merged_upper[1:0];
  end

endmodule
