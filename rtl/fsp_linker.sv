// Fragment linker: pairs each line's boundary items and keeps the chains.
// The merge stage takes the previous row's chain ends and the current row's
// transitions in column order, two items a cycle, in a single-cycle loop. The
// decision stage then continues, opens, joins or closes one pair a cycle, writes
// the vertices, and forwards a join's chain IDs to the next decision in a loop
// of its own. New chain ends return to the merge stage through the chain-end
// table, or straight into its queue when the table holds nothing unread. Each
// end carries the merge window of its straight run, decoded in a stage after
// the table read. The products of the window that do not involve the next
// transition are formed as the end enters the queue, and the merge stage tests
// the window against that transition so that the decision knows whether the
// new vertex replaces the last one.
module fsp_linker
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       frame_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_info_t                info,
  /* verilator lint_on UNUSEDSIGNAL */

  // transitions from the extractor
  input  logic                       t_valid,
  output logic                       t_ready,
  input  logic [COORD_BITS-1:0]      t_column,
  input  logic                       t_rising,
  input  logic                       t_row_end,
  input  logic                       t_empty,
  input  logic                       t_frame_end,
  input  logic                       t_truncate,

  // chain-end table
  output logic                       tab_wr_en,
  output logic [6:0]                 tab_wr_addr,
  output logic [63:0]                tab_wr_data,
  output logic                       tab_rd_en,
  output logic [6:0]                 tab_rd_addr,
  input  logic [63:0]                tab_rd_data,

  // point-store writes
  output logic                       pw_valid,
  output logic [POINT_ADDR_BITS-1:0] pw_addr,
  output logic [POINT_WORD_BITS-1:0] pw_data,

  // contours
  output logic [6:0]                 closed_count,
  input  logic [CHAIN_BITS-1:0]      ca_id,
  output logic [POINT_ADDR_BITS-1:0] ca_head,
  input  logic [CHAIN_BITS-1:0]      cb_id,
  output logic [POINT_ADDR_BITS-1:0] cb_head,
  output logic                       cb_hole,
  output logic                       cb_has_parent,
  output logic [CHAIN_BITS-1:0]      cb_parent,

  // frame status
  output logic                       frame_end,
  output logic                       frame_overflow,
  output logic                       frame_truncated,
  output logic                       overflow_pulse
);

  localparam int CUR_DEPTH = 4;
  localparam int PREV_DEPTH = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int STEP_BITS = COORD_BITS + 1;
  localparam int DECODED_BITS = OFFSET_BITS + 1;
  localparam int LINE_BITS = ROW_BITS + 1;
  localparam int COUNT_BITS = 12;
  localparam int TABLE_BITS = 7;

  // A chain end as the table holds it. The link is the next pointer of the
  // end's last word: the older vertex for a head, and the address reserved
  // for the next vertex for a tail.
  typedef struct packed {
    logic [COORD_BITS-1:0]      x;
    logic                       rising;
    logic [CHAIN_BITS-1:0]      chain;
    logic [POINT_ADDR_BITS-1:0] addr;
    logic [POINT_ADDR_BITS-1:0] link;
    merge_window_t              window;
  } chain_end_t;

  localparam int END_BITS = $bits(chain_end_t);

  // An end on its way to the merge stage also carries the offsets of A and C
  // decoded from its window, and in the queue the terms of its merge test
  // that do not depend on the next transition.
  typedef struct packed {
    chain_end_t              word;
    logic [DECODED_BITS-1:0] lower;
    logic [DECODED_BITS-1:0] upper;
    merge_limits_t           limits;
  } queued_end_t;

  typedef struct packed {
    logic [COORD_BITS-1:0] x;
    logic                  rising;
    logic                  row_end;
    logic                  empty;
    logic                  frame_end;
    logic                  truncate;
  } item_t;

  typedef enum logic [1:0] {
    PAIR_CONTINUE,
    PAIR_OPEN,
    PAIR_MEET,
    PAIR_DONE
  } pair_kind_t;

  // The merge stage hands over both list heads. A continue pairs the first
  // end with the first transition, an open the two transitions, and a join or
  // close the two ends.
  typedef struct packed {
    pair_kind_t            kind;
    logic                  line_start;
    logic [LINE_BITS-1:0]  line;
    chain_end_t            first_end;
    chain_end_t            second_end;
    logic [COORD_BITS-1:0] first_column;
    logic                  first_rising;
    logic [COORD_BITS-1:0] second_column;
    logic                  second_rising;
    logic                  merges;
    logic                  step_fits;
    merge_window_t         merged;
    logic [OFFSET_BITS:0]  merged_lower;
    logic [OFFSET_BITS:0]  merged_upper;
  } pair_t;

  // A point-store write keeps only the word's fields that vary. The flags
  // are written as zero.
  typedef struct packed {
    logic                       closes;
    logic [POINT_ADDR_BITS-1:0] addr;
    logic [POINT_ADDR_BITS-1:0] next;
    logic [LINE_BITS-1:0]       y;
    logic [COORD_BITS-1:0]      x;
  } point_write_t;

  // frame state shared by the stages
  logic overflow;
  logic truncated;
  logic stopped;
  logic finished;

  assign stopped = overflow || truncated;

  // join of the previous decision
  logic                  join_valid;
  logic [CHAIN_BITS-1:0] join_from;
  logic [CHAIN_BITS-1:0] join_to;

  // decision stage state seen by the merge stage
  pair_t                 pair;
  logic                  act;
  logic                  bypass;
  logic                  is_continue;
  logic                  is_open;

  // table traffic state
  logic [2:0]            read_pipe;
  logic                  decoded_valid;
  merge_limits_t         window_limits;
  logic [2:0]            in_flight;
  logic [2:0]            table_count;
  logic [2:0]            point_count;

  //--------------------------------------------------------------------------
  // Transition queue
  //--------------------------------------------------------------------------

  item_t      cur_item [CUR_DEPTH];
  item_t      cur_padded [CUR_DEPTH + 2];
  item_t      cur_next [CUR_DEPTH];
  logic [2:0] cur_count;
  logic [1:0] cur_take;
  logic       cur_clear;
  logic       cur_push;
  item_t      incoming;

  assign t_ready = cur_count != 3'(CUR_DEPTH);
  assign cur_push = t_valid && t_ready;

  always_comb begin
    incoming.x = t_column;
    incoming.rising = t_rising;
    incoming.row_end = t_row_end;
    incoming.empty = t_empty;
    incoming.frame_end = t_frame_end;
    incoming.truncate = t_truncate;
  end

  always_comb begin
    for (int i = 0; i < CUR_DEPTH; i++) begin
      cur_padded[i] = cur_item[i];
    end
    cur_padded[CUR_DEPTH] = '0;
    cur_padded[CUR_DEPTH + 1] = '0;

    for (int i = 0; i < CUR_DEPTH; i++) begin
      case (cur_take)
        2'd1: cur_next[i] = cur_padded[i + 1];
        2'd2: cur_next[i] = cur_padded[i + 2];
        default: cur_next[i] = cur_item[i];
      endcase
      if (cur_push && 3'(i) == cur_count - 3'(cur_take)) begin
        cur_next[i] = incoming;
      end
    end
  end

  // Data registers of the queues and stages here have no reset. Each is read
  // only while a count or valid flag covers it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CUR_DEPTH; i++) begin
      cur_item[i] <= cur_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || cur_clear) begin
      cur_count <= '0;
    end else begin
      cur_count <= cur_count - 3'(cur_take) + 3'(cur_push);
    end
  end

  //--------------------------------------------------------------------------
  // Chain-end queue
  //--------------------------------------------------------------------------

  // Ends reach this queue in table order, from table reads or, when the
  // table holds nothing unread, straight from the decision stage. Their chain
  // IDs are renamed as they land and take each join while they wait, so the
  // merge stage needs no alias lookup.
  queued_end_t prev_item [PREV_DEPTH];
  queued_end_t prev_current [PREV_DEPTH];
  queued_end_t prev_padded [PREV_DEPTH + 2];
  queued_end_t prev_next [PREV_DEPTH];
  logic [2:0]  prev_count;
  logic [1:0]  prev_take;
  logic [1:0]  append_count;
  queued_end_t append_first;
  queued_end_t append_second;

  always_comb begin
    for (int i = 0; i < PREV_DEPTH; i++) begin
      prev_current[i] = prev_item[i];
      if (join_valid && prev_item[i].word.chain == join_from) begin
        prev_current[i].word.chain = join_to;
      end
      prev_padded[i] = prev_current[i];
    end
    prev_padded[PREV_DEPTH] = '0;
    prev_padded[PREV_DEPTH + 1] = '0;

    for (int i = 0; i < PREV_DEPTH; i++) begin
      case (prev_take)
        2'd1: prev_next[i] = prev_padded[i + 1];
        2'd2: prev_next[i] = prev_padded[i + 2];
        default: prev_next[i] = prev_current[i];
      endcase
      if (append_count != 2'd0 && 3'(i) == prev_count - 3'(prev_take)) begin
        prev_next[i] = append_first;
      end
      if (append_count == 2'd2 && 3'(i) == prev_count - 3'(prev_take) + 3'd1) begin
        prev_next[i] = append_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREV_DEPTH; i++) begin
      prev_item[i] <= prev_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      prev_count <= '0;
    end else begin
      prev_count <= prev_count - 3'(prev_take) + 3'(append_count);
    end
  end

  //--------------------------------------------------------------------------
  // Merge stage
  //--------------------------------------------------------------------------

  logic [LINE_BITS-1:0]  line;
  logic [CHAIN_BITS:0]   ends_left;
  logic [CHAIN_BITS:0]   items_taken;
  logic                  row_taken;
  logic                  last_line;
  logic                  rows_done;
  logic                  line_start;

  // list heads
  queued_end_t prev_first;
  /* verilator lint_off UNUSEDSIGNAL */
  queued_end_t prev_second;
  /* verilator lint_on UNUSEDSIGNAL */
  item_t      cur_first;
  /* verilator lint_off UNUSEDSIGNAL */
  item_t      cur_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       ends_zero;
  logic       ends_one;
  logic       ends_two;
  logic       prev_first_here;
  logic       prev_second_here;
  logic       prev_first_known;
  logic       prev_second_known;
  logic       cur_first_valid;
  logic       cur_second_valid;
  logic       marker;
  logic       cur_first_here;
  logic       cur_second_here;
  logic       cur_first_known;
  logic       cur_second_known;
  logic       cut;

  assign prev_first = prev_item[0];
  assign prev_second = prev_item[1];
  assign cur_first = cur_item[0];
  assign cur_second = cur_item[1];

  // ends handed over by the decision stage this cycle
  // The pick may order against their columns, which saves a cycle at the
  // change to a short line, but it takes only ends already in the queue.
  logic [1:0]            handed;
  logic [3:0]            prev_seen;
  logic [COORD_BITS-1:0] prev_first_x;
  logic [COORD_BITS-1:0] prev_second_x;
  logic                  prev_second_rising;

  assign handed = (act && bypass) ? (is_open ? 2'd2 : {1'b0, is_continue}) : 2'd0;
  assign prev_seen = 4'(prev_count) + 4'(handed);

  always_comb begin
    prev_first_x = prev_first.word.x;
    prev_second_x = prev_second.word.x;
    prev_second_rising = prev_second.word.rising;
    if (prev_count == 3'd0) begin
      prev_first_x = pair.first_column;
      prev_second_x = pair.second_column;
      prev_second_rising = pair.second_rising;
    end else if (prev_count == 3'd1) begin
      prev_second_x = pair.first_column;
      prev_second_rising = is_open ? pair.first_rising : pair.first_end.rising;
    end
  end

  assign ends_zero = ends_left == '0;
  assign ends_one = ends_left == 7'd1;
  assign ends_two = ends_left == 7'd2;
  assign prev_first_here = !ends_zero;
  assign prev_second_here = !ends_zero && !ends_one;
  assign prev_first_known = !prev_first_here || prev_seen != '0;
  assign prev_second_known = !prev_second_here || prev_seen >= 4'd2;

  // The row's last transition carries row_end, and an empty row sends one
  // marker instead. Items behind them belong to the next line.
  assign cur_first_valid = cur_count != '0;
  assign cur_second_valid = cur_count >= 3'd2;
  assign marker = !row_taken && cur_first_valid && cur_first.empty;
  assign cur_first_here = !row_taken && cur_first_valid && !cur_first.empty;
  assign cur_second_here = cur_first_here && !cur_first.row_end && cur_second_valid;
  assign cur_first_known = row_taken || cur_first_valid;
  assign cur_second_known = row_taken || (cur_first_valid && (cur_first.empty || cur_first.row_end || cur_second_valid));
  assign cut = (cur_first_valid && cur_first.truncate) || (cur_second_valid && cur_second.truncate);

  // pick
  // The first item is the leftmost head. In a tie no item is pending yet, so
  // the two share a direction and continue. For the second item a tie takes
  // the falling one first, which keeps diagonal neighbours apart.
  logic same_column;
  logic prev_before;
  logic second_prev_before;
  logic second_prev_same;
  logic second_cur_before;
  logic second_cur_same;
  logic prev_leads;
  logic cur_leads;
  logic take_meet;
  logic take_open;
  logic take_continue;
  logic taking;

  assign same_column = prev_first_x == cur_first.x;
  assign prev_before = prev_first_x < cur_first.x;
  assign second_prev_before = prev_second_x < cur_first.x;
  assign second_prev_same = prev_second_x == cur_first.x;
  assign second_cur_before = cur_second.x < prev_first_x;
  assign second_cur_same = cur_second.x == prev_first_x;

  assign prev_leads = prev_first_here && (!cur_first_here || prev_before);
  assign cur_leads = cur_first_here && (!prev_first_here || (!prev_before && !same_column));
  assign take_meet = prev_leads && prev_second_here
                     && (!cur_first_here || second_prev_before || (second_prev_same && !prev_second_rising));
  assign take_open = cur_leads && cur_second_here
                     && (!prev_first_here || second_cur_before || (second_cur_same && !cur_second.rising));
  assign take_continue = prev_first_here && cur_first_here && !take_meet && !take_open;
  assign taking = take_meet || take_open || take_continue;

  // line accounting
  logic [1:0] item_take;
  logic       row_end_taken;
  logic       last_row_taken;
  logic [1:0] prev_pick;
  logic       consumable;
  logic       ends_after_zero;
  logic       line_clear;
  logic       marker_taken;
  logic       too_many;

  assign item_take = take_open ? 2'd2 : {1'b0, take_continue};
  assign prev_pick = take_meet ? 2'd2 : {1'b0, take_continue};
  assign consumable = 3'(prev_pick) <= prev_count;
  assign row_end_taken = (take_continue && cur_first.row_end) || (take_open && cur_second.row_end);

  always_comb begin
    case (prev_pick)
      2'd1: ends_after_zero = ends_one;
      2'd2: ends_after_zero = ends_two;
      default: ends_after_zero = ends_zero;
    endcase
  end

  assign line_clear = ends_after_zero && (row_taken || row_end_taken || marker);
  assign marker_taken = marker && ends_after_zero;
  assign last_row_taken = (take_continue && cur_first.frame_end) || (take_open && cur_second.frame_end)
                          || (marker_taken && cur_first.frame_end);
  assign too_many = (items_taken == 7'(ENDS_PER_ROW) && item_take != 2'd0)
                    || (items_taken == 7'(ENDS_PER_ROW - 1) && item_take == 2'd2);

  // stage control
  // On line H the last pair and the frame's done mark leave in separate
  // cycles, so the line ends one cycle after its last pair.
  logic pair_valid;
  logic pair_free;
  logic decide;
  logic heads_known;
  logic ready;
  logic go;
  logic row_overflow;
  logic issue_pair;
  logic line_over;
  logic issue_done;
  logic draining;
  logic drain_take;

  // The second head of a list is needed only when its first head leads.
  assign heads_known = prev_first_known && cur_first_known && (!prev_leads || prev_second_known)
                       && (!cur_leads || cur_second_known);
  assign ready = !finished && !stopped && !cut && heads_known && pair_free;
  assign go = ready && consumable && !too_many;
  assign row_overflow = ready && too_many;
  assign issue_pair = go && taking;
  assign line_over = go && line_clear && !(last_line && taking);
  assign issue_done = line_over && last_line;
  assign draining = !finished && overflow && !cut && !rows_done;
  assign drain_take = draining && cur_first_valid;
  assign cur_clear = !finished && cut;

  always_comb begin
    prev_take = 2'd0;
    cur_take = 2'd0;
    if (go) begin
      prev_take = prev_pick;
      cur_take = item_take + {1'b0, marker_taken};
    end else if (drain_take) begin
      cur_take = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line <= '0;
      ends_left <= '0;
      items_taken <= '0;
      row_taken <= 1'b0;
      last_line <= 1'b0;
      rows_done <= 1'b0;
      line_start <= 1'b1;
    end else if (go) begin
      if (line_over) begin
        line <= line + 1'b1;
        ends_left <= items_taken + 7'(item_take);
        items_taken <= '0;
        row_taken <= rows_done || last_row_taken;
        last_line <= rows_done || last_row_taken;
        line_start <= 1'b1;
      end else begin
        ends_left <= ends_left - 7'(prev_take);
        items_taken <= items_taken + 7'(item_take);
        row_taken <= row_taken || row_end_taken;
        line_start <= line_start && !issue_pair;
      end
      rows_done <= rows_done || last_row_taken;
    end
  end

  // end of the frame's input
  // A truncate ends the frame at once. After an overflow we keep taking the
  // frame's transitions until its last one.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      finished <= 1'b0;
      truncated <= 1'b0;
    end else if (!finished) begin
      if (cut) begin
        finished <= 1'b1;
        truncated <= 1'b1;
      end else if (issue_done) begin
        finished <= 1'b1;
      end else if (overflow && rows_done) begin
        finished <= 1'b1;
      end else if (drain_take && cur_first.frame_end) begin
        finished <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Pair register
  //--------------------------------------------------------------------------

  logic [CHAIN_BITS-1:0] pair_first_chain;
  logic [CHAIN_BITS-1:0] pair_second_chain;
  logic [CHAIN_BITS-1:0] first_chain;
  logic [CHAIN_BITS-1:0] second_chain;

  assign pair_free = !pair_valid || decide;

  // merge window of the first end against the first transition
  // The test reads the queue head and the transition head from their flops,
  // and its result waits in the pair register, so no part of it lies on the
  // pick or on the decision.
  logic [BOUND_BITS-1:0]   bound;
  logic                    merges;
  logic                    step_fits;
  merge_window_t           merged;
  logic [DECODED_BITS-1:0] merged_lower;
  logic [DECODED_BITS-1:0] merged_upper;

  // The bound holds for the whole frame, so the slack that an end takes
  // into the queue stays valid while it waits there.
  always_ff @(posedge clk) begin
    bound <= (info.tolerance > TOL_BITS'(16)) ? BOUND_BITS'(16) : info.tolerance[BOUND_BITS-1:0];
  end

  fsp_linker_window u_window (
    .bound        (bound),
    .last_x       (prev_first.word.x),
    .new_x        (cur_first.x),
    .window       (prev_first.word.window),
    .lower_offset (prev_first.lower),
    .upper_offset (prev_first.upper),
    .limits       (prev_first.limits),
    .merges       (merges),
    .step_fits    (step_fits),
    .merged       (merged),
    .merged_lower (merged_lower),
    .merged_upper (merged_upper)
  );

  // A held pair takes each join as it passes, so its chain IDs stay current.
  assign first_chain = (join_valid && pair_first_chain == join_from) ? join_to : pair_first_chain;
  assign second_chain = (join_valid && pair_second_chain == join_from) ? join_to : pair_second_chain;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      pair_valid <= 1'b0;
    end else if (issue_pair || issue_done) begin
      pair_valid <= 1'b1;
    end else begin
      pair_valid <= pair_valid && !decide;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pair || issue_done) begin
      pair.kind <= issue_done ? PAIR_DONE : take_meet ? PAIR_MEET : take_open ? PAIR_OPEN : PAIR_CONTINUE;
      pair.line_start <= line_start;
      pair.line <= line;
      pair.first_end <= prev_first.word;
      pair.second_end <= prev_second.word;
      pair.first_column <= cur_first.x;
      pair.first_rising <= cur_first.rising;
      pair.second_column <= cur_second.x;
      pair.second_rising <= cur_second.rising;
      pair.merges <= merges;
      pair.step_fits <= step_fits;
      pair.merged <= merged;
      pair.merged_lower <= merged_lower;
      pair.merged_upper <= merged_upper;
      pair_first_chain <= prev_current[0].word.chain;
      pair_second_chain <= prev_current[1].word.chain;
    end else begin
      pair_first_chain <= first_chain;
      pair_second_chain <= second_chain;
    end
  end

  //--------------------------------------------------------------------------
  // Decision stage
  //--------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] free;
  logic [COUNT_BITS-1:0] vertices;
  logic [CHAIN_BITS:0]   chains_opened;
  logic [CHAIN_BITS:0]   contours_closed;
  logic                  words_full;
  logic                  left_valid;
  logic [CHAIN_BITS-1:0] left_chain;
  logic                  link_done;

  logic room;
  logic is_meet;
  logic closing;
  logic joining;

  assign room = point_count <= 3'(QUEUE_DEPTH - 2) && table_count <= 3'(QUEUE_DEPTH - 2);
  assign decide = pair_valid && (room || stopped);
  assign act = decide && !stopped;
  assign is_continue = pair.kind == PAIR_CONTINUE;
  assign is_open = pair.kind == PAIR_OPEN;
  assign is_meet = pair.kind == PAIR_MEET;
  assign closing = is_meet && first_chain == second_chain;
  assign joining = is_meet && first_chain != second_chain;

  // continue
  // A vertex that merges rewrites the end's last word in place. A new head
  // vertex takes a fresh word pointing at the old head. A new tail vertex
  // fills the tail's reserved word and reserves a fresh one.
  queued_end_t           continued;
  logic                  new_vertex;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STEP_BITS-1:0]  step_now;
  /* verilator lint_on UNUSEDSIGNAL */

  assign new_vertex = !pair.merges;
  assign step_now = STEP_BITS'(pair.first_column) - STEP_BITS'(pair.first_end.x);

  always_comb begin
    continued.word.x = pair.first_column;
    continued.word.rising = pair.first_end.rising;
    continued.word.chain = first_chain;
    if (pair.merges) begin
      continued.word.addr = pair.first_end.addr;
      continued.word.link = pair.first_end.link;
    end else if (pair.first_end.rising) begin
      continued.word.addr = free[POINT_ADDR_BITS-1:0];
      continued.word.link = pair.first_end.addr;
    end else begin
      continued.word.addr = pair.first_end.link;
      continued.word.link = free[POINT_ADDR_BITS-1:0];
    end
  end

  // A new vertex starts a window from L with m = 1, or closes it when the
  // step does not fit the offset field. A window with m = 1 has limits of
  // zero and a slack of floor(2 b / 16).
  always_comb begin
    continued.word.window = '0;
    continued.lower = '0;
    continued.upper = '0;
    continued.limits = '0;
    if (pair.merges) begin
      continued.word.window = pair.merged;
      continued.lower = pair.merged_lower;
      continued.upper = pair.merged_upper;
      continued.limits = window_limits;
    end else if (pair.step_fits) begin
      continued.word.window.rows = 4'd1;
      continued.word.window.offset = step_now[OFFSET_BITS-1:0];
      continued.limits.slack = bound / 5'd8;
    end
  end

  // open
  // The head word points at the tail word, which points at the tail's
  // reserved word, so an open takes three addresses for two vertices.
  queued_end_t                opened_first;
  queued_end_t                opened_second;
  logic [CHAIN_BITS-1:0]      open_chain;
  logic [POINT_ADDR_BITS-1:0] free_one;
  logic [POINT_ADDR_BITS-1:0] free_two;

  assign open_chain = chains_opened[CHAIN_BITS-1:0];
  assign free_one = free[POINT_ADDR_BITS-1:0] + 1'b1;
  assign free_two = free[POINT_ADDR_BITS-1:0] + 11'd2;

  always_comb begin
    opened_first = '0;
    opened_first.word.x = pair.first_column;
    opened_first.word.rising = pair.first_rising;
    opened_first.word.chain = open_chain;
    opened_first.word.addr = pair.first_rising ? free[POINT_ADDR_BITS-1:0] : free_one;
    opened_first.word.link = pair.first_rising ? free_one : free_two;

    opened_second = '0;
    opened_second.word.x = pair.second_column;
    opened_second.word.rising = pair.second_rising;
    opened_second.word.chain = open_chain;
    opened_second.word.addr = pair.first_rising ? free_one : free[POINT_ADDR_BITS-1:0];
    opened_second.word.link = pair.first_rising ? free_two : free_one;
  end

  // join or close
  // The tail's new vertex fills its reserved word and points at the head's
  // new vertex, which points at the old head. For a close that head vertex
  // is the ring's first.
  logic [COORD_BITS-1:0]      tail_x;
  logic [POINT_ADDR_BITS-1:0] tail_link;
  logic [COORD_BITS-1:0]      head_x;
  logic [POINT_ADDR_BITS-1:0] head_addr;

  assign tail_x = pair.first_end.rising ? pair.second_end.x : pair.first_end.x;
  assign tail_link = pair.first_end.rising ? pair.second_end.link : pair.first_end.link;
  assign head_x = pair.first_end.rising ? pair.first_end.x : pair.second_end.x;
  assign head_addr = pair.first_end.rising ? pair.first_end.addr : pair.second_end.addr;

  // allocation and capacity
  logic [COUNT_BITS-1:0] words_taken;
  logic [COUNT_BITS-1:0] vertices_added;
  logic [COUNT_BITS-1:0] free_after;
  logic [COUNT_BITS-1:0] vertices_after;
  logic                  words_fit;
  logic                  too_many_vertices;
  logic                  too_many_chains;

  always_comb begin
    words_taken = '0;
    vertices_added = '0;
    if (is_continue) begin
      words_taken = COUNT_BITS'(new_vertex);
      vertices_added = COUNT_BITS'(new_vertex);
    end else if (is_open) begin
      words_taken = 12'd3;
      vertices_added = 12'd2;
    end else if (is_meet) begin
      words_taken = 12'd1;
      vertices_added = 12'd2;
    end
  end

  // Words are handed out ahead of vertices, by one reserved word per open
  // chain, so running out of addresses means the frame will overflow. We then
  // stop writing and leave the overflow to the vertex count, which is exact.
  assign free_after = free + words_taken;
  assign vertices_after = vertices + vertices_added;
  assign words_fit = !words_full && free_after <= 12'(POINT_WORDS);
  assign too_many_vertices = vertices_after > 12'(POINT_WORDS);
  assign too_many_chains = is_open && chains_opened == 7'(CHAINS_PER_FRAME);

  // writes of the decision
  logic [1:0]   point_push;
  point_write_t point_first;
  point_write_t point_second;
  logic [1:0]   end_push;
  queued_end_t  end_first;
  queued_end_t  end_second;

  always_comb begin
    point_push = 2'd0;
    point_first = '0;
    point_second = '0;
    point_first.y = pair.line;
    point_second.y = pair.line;
    end_push = 2'd0;
    end_first = continued;
    end_second = opened_second;
    if (is_continue) begin
      point_push = 2'd1;
      point_first.addr = continued.word.addr;
      point_first.next = continued.word.link;
      point_first.x = pair.first_column;
      end_push = 2'd1;
    end else if (is_open) begin
      point_push = 2'd2;
      point_first.addr = opened_first.word.addr;
      point_first.next = opened_first.word.link;
      point_first.x = pair.first_column;
      point_second.addr = opened_second.word.addr;
      point_second.next = opened_second.word.link;
      point_second.x = pair.second_column;
      end_push = 2'd2;
      end_first = opened_first;
    end else if (is_meet) begin
      point_push = 2'd2;
      point_first.addr = tail_link;
      point_first.next = free[POINT_ADDR_BITS-1:0];
      point_first.x = tail_x;
      point_second.closes = closing;
      point_second.addr = free[POINT_ADDR_BITS-1:0];
      point_second.next = head_addr;
      point_second.x = head_x;
    end
    if (!act || too_many_vertices || too_many_chains) begin
      point_push = 2'd0;
      end_push = 2'd0;
    end else if (!words_fit) begin
      point_push = 2'd0;
    end
  end

  // counters
  logic capacity_hit;

  assign capacity_hit = act && (too_many_vertices || too_many_chains);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      free <= '0;
      vertices <= '0;
      chains_opened <= '0;
      contours_closed <= '0;
      words_full <= 1'b0;
      link_done <= 1'b0;
    end else if (act && !capacity_hit) begin
      free <= free_after;
      vertices <= vertices_after;
      chains_opened <= chains_opened + 7'(is_open);
      contours_closed <= contours_closed + 7'(closing);
      words_full <= !words_fit;
      link_done <= link_done || pair.kind == PAIR_DONE;
    end
  end

  // left neighbour of the next open
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      left_valid <= 1'b0;
    end else if (act) begin
      if (is_continue || is_open) begin
        left_valid <= 1'b1;
      end else if (pair.line_start) begin
        left_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act && is_continue) begin
      left_chain <= first_chain;
    end else if (act && is_open) begin
      left_chain <= open_chain;
    end
  end

  // join forwarding
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= act && !capacity_hit && joining;
    end
  end

  always_ff @(posedge clk) begin
    join_from <= (first_chain > second_chain) ? first_chain : second_chain;
    join_to <= (first_chain > second_chain) ? second_chain : first_chain;
  end

  // record updates, applied one cycle after the decision
  logic                       update_open;
  logic                       update_close;
  logic [CHAIN_BITS-1:0]      update_chain;
  logic [CHAIN_BITS-1:0]      update_first;
  logic [CHAIN_BITS-1:0]      update_contour;
  logic [POINT_ADDR_BITS-1:0] update_head;
  logic                       update_hole;
  logic                       recorded;

  assign recorded = act && !capacity_hit;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      update_open <= 1'b0;
      update_close <= 1'b0;
    end else begin
      update_open <= recorded && is_open;
      update_close <= recorded && closing;
    end
  end

  // For an open the first field carries the chain left of it, or the new
  // chain itself when there is none.
  always_ff @(posedge clk) begin
    update_first <= first_chain;
    update_contour <= contours_closed[CHAIN_BITS-1:0];
    update_head <= free[POINT_ADDR_BITS-1:0];
    update_hole <= !pair.first_end.rising;
    if (is_open) begin
      update_chain <= open_chain;
      update_first <= (left_valid && !pair.line_start) ? left_chain : open_chain;
    end else begin
      update_chain <= first_chain;
    end
  end

  //--------------------------------------------------------------------------
  // Chain-end table traffic
  //--------------------------------------------------------------------------

  // Every end has a place in table order. An end goes straight to the merge
  // stage's queue while the table holds nothing unread and the queue has
  // room; otherwise it is written to the table and read back in order.
  logic [TABLE_BITS-1:0] produce_index;
  logic [TABLE_BITS-1:0] fetch_index;
  logic [TABLE_BITS:0]   unread;
  logic                  read_issue;
  logic                  read_land;
  logic [1:0]            table_push;
  logic                  table_head_valid;
  chain_end_t            table_head;
  logic                  table_write;
  logic [2:0]            table_count_raw;

  assign bypass = table_count == '0 && unread == '0 && in_flight == '0 && prev_count <= 3'(PREV_DEPTH - 2);
  assign table_push = bypass ? 2'd0 : end_push;
  assign read_land = read_pipe[2];

  // An end read back from the table carries the chain ID it was written
  // with. The alias table holds every join up to two decisions back, and the
  // join register the one before.
  chain_end_t              read_end;
  queued_end_t             landed;
  logic [CHAIN_BITS-1:0]   landed_chain;
  logic [CHAIN_BITS-1:0]   landed_alias;
  logic [DECODED_BITS-1:0] landed_lower;
  logic [DECODED_BITS-1:0] landed_upper;

  assign read_end = tab_rd_data[END_BITS-1:0];
  assign landed_chain = read_end.chain;

  // window decode
  // The two divisions by m take a stage of their own after the read data
  // register, and the end takes the next join there as it does in the queue.
  queued_end_t decoded;
  queued_end_t decoded_current;

  fsp_linker_decode u_lower_decode (
    .rows    (read_end.window.rows),
    .offset  (read_end.window.offset),
    .row     (read_end.window.lower_row),
    .residue (read_end.window.lower_residue),
    .decoded (landed_lower)
  );

  fsp_linker_decode u_upper_decode (
    .rows    (read_end.window.rows),
    .offset  (read_end.window.offset),
    .row     (read_end.window.upper_row),
    .residue (read_end.window.upper_residue),
    .decoded (landed_upper)
  );

  always_comb begin
    landed.word = read_end;
    landed.word.chain = (join_valid && landed_alias == join_from) ? join_to : landed_alias;
    landed.lower = landed_lower;
    landed.upper = landed_upper;
    landed.limits = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= read_land;
    end
  end

  always_ff @(posedge clk) begin
    decoded <= landed;
  end

  // limits of a landing window
  // An end from the decision goes straight to the queue only while no read
  // is in flight, so the decoded end and the merged one can share the unit.
  // Its select is a copy of decoded_valid without the reset, kept apart to
  // spare the decision's path that flop's load. The two differ only in the
  // cycle after a reset or frame start, when no end lands.
  logic                    limit_from_table;
  merge_window_t           limit_window;
  logic [DECODED_BITS-1:0] limit_lower;
  logic [DECODED_BITS-1:0] limit_upper;

  always_ff @(posedge clk) begin
    limit_from_table <= read_land;
  end

  assign limit_window = limit_from_table ? decoded.word.window : pair.merged;
  assign limit_lower = limit_from_table ? decoded.lower : pair.merged_lower;
  assign limit_upper = limit_from_table ? decoded.upper : pair.merged_upper;

  fsp_linker_limits u_limits (
    .bound        (bound),
    .window       (limit_window),
    .lower_offset (limit_lower),
    .upper_offset (limit_upper),
    .limits       (window_limits)
  );

  always_comb begin
    decoded_current = decoded;
    decoded_current.limits = window_limits;
    if (join_valid && decoded.word.chain == join_from) begin
      decoded_current.word.chain = join_to;
    end
  end

  always_comb begin
    append_count = 2'd0;
    append_first = end_first;
    append_second = end_second;
    if (bypass) begin
      append_count = end_push;
    end else if (decoded_valid) begin
      append_count = 2'd1;
      append_first = decoded_current;
    end
  end

  fsp_linker_queue #(
    .WIDTH (END_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_table_queue (
    .clk         (clk),
    .rst         (rst),
    .flush       (frame_start || stopped),
    .push_count  (table_push),
    .push_first  (end_first.word),
    .push_second (end_second.word),
    .pop         (1'b1),
    .head_valid  (table_head_valid),
    .head        (table_head),
    .count       (table_count_raw)
  );

  assign table_count = table_count_raw;
  assign table_write = table_head_valid;
  assign tab_wr_en = table_write;
  // The queue holds the newest ends, so its head's place is the produce index
  // less the ends still queued.
  assign tab_wr_addr = produce_index - TABLE_BITS'(table_count);
  assign tab_wr_data = table_head;

  // A read goes out only for an end written in an earlier cycle, and only
  // while the queue has room for it when it leaves the decode four cycles
  // later.
  assign in_flight = 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2]) + 3'(decoded_valid);
  assign read_issue = !stopped && unread != '0 && (4'(prev_count) + 4'(in_flight)) <= 4'(PREV_DEPTH - 1);
  assign tab_rd_en = read_issue;
  assign tab_rd_addr = fetch_index;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      produce_index <= '0;
      fetch_index <= '0;
      unread <= '0;
      read_pipe <= '0;
    end else begin
      produce_index <= produce_index + TABLE_BITS'(end_push);
      fetch_index <= fetch_index + TABLE_BITS'(bypass ? end_push : 2'd0) + TABLE_BITS'(read_issue);
      unread <= unread + (TABLE_BITS + 1)'(table_write) - (TABLE_BITS + 1)'(read_issue);
      read_pipe <= {read_pipe[1:0], read_issue};
    end
  end

  //--------------------------------------------------------------------------
  // Point-store writes
  //--------------------------------------------------------------------------

  logic         point_head_valid;
  point_write_t point_head;

  fsp_linker_queue #(
    .WIDTH ($bits(point_write_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_point_queue (
    .clk         (clk),
    .rst         (rst),
    .flush       (frame_start || stopped),
    .push_count  (point_push),
    .push_first  (point_first),
    .push_second (point_second),
    .pop         (1'b1),
    .head_valid  (point_head_valid),
    .head        (point_head),
    .count       (point_count)
  );

  assign pw_valid = point_head_valid;
  assign pw_addr = point_head.addr;
  assign pw_data = {point_head.next, 4'b0, COORD_BITS'(point_head.y), point_head.x};

  // A contour counts as closed once its last word has left for the point
  // store, so the simplifier never reads ahead of the writes.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      closed_count <= '0;
    end else if (point_head_valid && point_head.closes) begin
      closed_count <= closed_count + 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Chain and contour records
  //--------------------------------------------------------------------------

  logic pass_start;
  logic pass_started;
  logic pass_done;

  fsp_linker_records u_records (
    .clk            (clk),
    .rst            (rst),
    .frame_start    (frame_start),
    .lookup_chain   (landed_chain),
    .alias_chain    (landed_alias),
    .join_valid     (join_valid),
    .join_from      (join_from),
    .join_to        (join_to),
    .open           (update_open),
    .close          (update_close),
    .update_chain   (update_chain),
    .update_first   (update_first),
    .update_contour (update_contour),
    .update_head    (update_head),
    .update_hole    (update_hole),
    .pass_start     (pass_start),
    .chains_opened  (chains_opened),
    .pass_done      (pass_done),
    .ca_id          (ca_id),
    .ca_head        (ca_head),
    .cb_id          (cb_id),
    .cb_head        (cb_head),
    .cb_hole        (cb_hole),
    .cb_has_parent  (cb_has_parent),
    .cb_parent      (cb_parent)
  );

  //--------------------------------------------------------------------------
  // Frame status
  //--------------------------------------------------------------------------

  logic overflow_now;

  assign overflow_now = !overflow && (capacity_hit || row_overflow);
  assign pass_start = link_done && !pass_started && !stopped && !point_head_valid && !table_head_valid;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      overflow <= 1'b0;
      overflow_pulse <= 1'b0;
      pass_started <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      overflow <= overflow || overflow_now;
      overflow_pulse <= overflow_now;
      pass_started <= pass_started || pass_start;
      frame_end <= frame_end || (pass_done && !stopped)
                   || (stopped && finished && !pair_valid && in_flight == '0);
    end
  end

  assign frame_overflow = overflow;
  assign frame_truncated = truncated;

endmodule
