// Merge window test of a continue: whether the new vertex N replaces the end's last vertex L.
// The window gives the lines and offsets of L, A and C from K, with A and C already decoded.
// Only the column step from L depends on N, so we move the terms of d to the side of each
// compare that does not, and they form while the step is subtracted. The window that L
// leaves behind when it is replaced does not depend on N apart from its offset.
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
  output logic                   merges,
  output logic                   step_fits,
  output merge_window_t          merged,
  output logic [OFFSET_BITS:0]   merged_lower,
  output logic [OFFSET_BITS:0]   merged_upper
);

  localparam int TERM_BITS = 18;

  typedef logic signed [TERM_BITS-1:0] term_t;

  // operands
  logic signed [COORD_BITS+1:0] step;
  logic signed [COORD_BITS+1:0] reach_offset;
  logic signed [7:0]            short_step;
  term_t                        rows;
  term_t                        reach;
  term_t                        offset;
  term_t                        lower_row;
  term_t                        upper_row;
  term_t                        lower;
  term_t                        upper;
  term_t                        margin;
  term_t                        slack;

  assign step = signed'({2'b00, new_x}) - signed'({2'b00, last_x});
  assign reach_offset = step + (COORD_BITS + 2)'(signed'(window.offset));
  assign short_step = step[7:0];
  assign rows = TERM_BITS'(window.rows);
  assign reach = rows + 18'sd1;
  assign offset = TERM_BITS'(signed'(window.offset));
  assign lower_row = TERM_BITS'(window.lower_row);
  assign upper_row = TERM_BITS'(window.upper_row);
  assign lower = TERM_BITS'(signed'(lower_offset));
  assign upper = TERM_BITS'(signed'(upper_offset));
  assign margin = TERM_BITS'(bound);
  assign slack = margin * reach;

  // tests 1 to 3
  logic window_open;
  logic within_cap;
  logic offset_fits;

  assign window_open = window.rows != '0;
  assign within_cap = window.rows < 4'(MERGE_ROWS);
  assign offset_fits = reach_offset >= -14'sd64 && reach_offset <= 14'sd63;
  assign step_fits = step >= -14'sd64 && step <= 14'sd63;

  // test 4, L within the bound of the chord
  // 16 d n - 16 e m reduces to 16 (d - s m) with e = d + s.
  term_t chord_term;
  logic  near_last;

  assign chord_term = 18'sd16 * TERM_BITS'(short_step) * rows;
  assign near_last = chord_term >= 18'sd16 * offset - slack && chord_term <= 18'sd16 * offset + slack;

  // tests 5 and 6, A and C within the bound
  // At m = 1 the stored lines and offsets of A and C are zero, so both pass.
  term_t lower_term;
  term_t upper_term;
  term_t lower_limit;
  term_t upper_limit;
  logic  near_lower;
  logic  near_upper;

  assign lower_term = 18'sd16 * TERM_BITS'(short_step) * lower_row;
  assign upper_term = 18'sd16 * TERM_BITS'(short_step) * upper_row;
  assign lower_limit = (18'sd16 * lower - margin) * reach - 18'sd16 * offset * lower_row;
  assign upper_limit = (18'sd16 * upper + margin) * reach - 18'sd16 * offset * upper_row;
  assign near_lower = lower_term >= lower_limit;
  assign near_upper = upper_term <= upper_limit;

  assign merges = window_open && within_cap && offset_fits && near_last && near_lower && near_upper;

  // window after a merge
  // L takes a side when its bound there is at least as tight as the old one,
  // so on a tie the later vertex binds. At m = 1 it takes both.
  logic lower_taken;
  logic upper_taken;

  assign lower_taken = (18'sd16 * offset - margin) * lower_row >= (18'sd16 * lower - margin) * rows;
  assign upper_taken = (18'sd16 * offset + margin) * upper_row <= (18'sd16 * upper + margin) * rows;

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
