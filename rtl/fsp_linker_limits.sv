// Terms of a chain end's merge test that do not depend on the new vertex, formed before the
// end reaches the queue head. We divide tests 4 to 6 by 16, so with n = m + 1 they read:
// s m within d -+ floor(b n / 16), s jA >= a n - d jA - floor(b n / 16), and s jC <= c n -
// d jC + floor(b n / 16). The end carries the slack floor(b n / 16) and the two limits
// a n - d jA and c n - d jC.
module fsp_linker_limits
  import fsp_pkg::*;
(
  input  logic [BOUND_BITS-1:0] bound,
  // the residues are decoded already
  /* verilator lint_off UNUSEDSIGNAL */
  input  merge_window_t         window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [OFFSET_BITS:0]  lower_offset,
  input  logic [OFFSET_BITS:0]  upper_offset,
  output merge_limits_t         limits
);

  typedef logic signed [LIMIT_BITS-1:0] term_t;

  // slack in columns
  logic [4:0] reach;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] slack;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reach = {1'b0, window.rows} + 5'd1;
  assign slack = 10'(bound) * 10'(reach);
  assign limits.slack = slack[8:4];

  // limits
  // Every limit fits its field, so the sums can wrap in it.
  term_t rows;
  term_t offset;
  term_t lower_row;
  term_t upper_row;
  term_t lower;
  term_t upper;

  assign rows = LIMIT_BITS'(window.rows);
  assign offset = LIMIT_BITS'(signed'(window.offset));
  assign lower_row = LIMIT_BITS'(window.lower_row);
  assign upper_row = LIMIT_BITS'(window.upper_row);
  assign lower = LIMIT_BITS'(signed'(lower_offset));
  assign upper = LIMIT_BITS'(signed'(upper_offset));

  assign limits.lower_limit = lower * (rows + 13'sd1) - offset * lower_row;
  assign limits.upper_limit = upper * (rows + 13'sd1) - offset * upper_row;

endmodule
