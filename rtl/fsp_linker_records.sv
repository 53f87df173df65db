// Chain and contour records of the linker. Chains keep their IDs for the whole
// frame, and an alias table maps each chain to the lowest ID of the set it has
// been joined into. Each chain also remembers the chain just left of it on the
// line where it opened. When the frame is linked, one pass in chain order gives
// every contour its parent from the contour of that left neighbour, taking two
// cycles a chain so that every table needs only one read port for it.
module fsp_linker_records
  import fsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       frame_start,

  // alias lookup for ends read back from the table
  input  logic [CHAIN_BITS-1:0]      lookup_chain,
  output logic [CHAIN_BITS-1:0]      alias_chain,

  // join decided in the previous cycle
  input  logic                       join_valid,
  input  logic [CHAIN_BITS-1:0]      join_from,
  input  logic [CHAIN_BITS-1:0]      join_to,

  // record update of the previous decision
  input  logic                       open,
  input  logic                       close,
  input  logic [CHAIN_BITS-1:0]      update_chain,
  input  logic [CHAIN_BITS-1:0]      update_first,
  input  logic [CHAIN_BITS-1:0]      update_contour,
  input  logic [POINT_ADDR_BITS-1:0] update_head,
  input  logic                       update_hole,

  // parent pass
  input  logic                       pass_start,
  input  logic [CHAIN_BITS:0]        chains_opened,
  output logic                       pass_done,

  // contour table, simplifier port
  input  logic [CHAIN_BITS-1:0]      ca_id,
  output logic [POINT_ADDR_BITS-1:0] ca_head,

  // contour table, lane egress port
  input  logic [CHAIN_BITS-1:0]      cb_id,
  output logic [POINT_ADDR_BITS-1:0] cb_head,
  output logic                       cb_hole,
  output logic                       cb_has_parent,
  output logic [CHAIN_BITS-1:0]      cb_parent
);

  localparam int CHAINS = CHAINS_PER_FRAME;

  // per chain
  logic [CHAIN_BITS-1:0]      chain_alias   [CHAINS];
  logic [CHAIN_BITS-1:0]      chain_left    [CHAINS];
  logic [CHAIN_BITS-1:0]      chain_contour [CHAINS];

  // per contour, in close order
  logic [POINT_ADDR_BITS-1:0] contour_head   [CHAINS];
  logic                       contour_hole   [CHAINS];
  logic [CHAIN_BITS-1:0]      contour_parent [CHAINS];

  // parent pass state
  // The pass runs after the last decision, so it borrows the alias lookup
  // and the lane egress port's contour reads. Each stage of its pipeline
  // loads every other cycle, on the phase given.
  logic [CHAIN_BITS:0]   pass_index;
  logic                  pass_running;
  logic                  pass_odd;
  logic [CHAIN_BITS-1:0] pass_chain;
  logic [CHAIN_BITS-1:0] pass_lookup;

  logic                  first_valid;
  logic                  first_alone;
  logic [CHAIN_BITS-1:0] first_chain;

  logic                  second_valid;
  logic                  second_alone;
  logic [CHAIN_BITS-1:0] second_contour;
  logic [CHAIN_BITS-1:0] second_around;

  logic                  third_valid;
  logic                  third_alone;
  logic                  third_hole;
  logic [CHAIN_BITS-1:0] third_contour;
  logic [CHAIN_BITS-1:0] third_around;

  assign pass_chain = pass_index[CHAIN_BITS-1:0];

  // alias table
  // The pass looks up its chain in the even phase and the left neighbour in
  // the odd phase, both from one register. It has a read port of its own, so
  // nothing of the pass lies on the path of the ends read back from the table.
  logic [CHAIN_BITS-1:0] pass_alias;

  assign alias_chain = chain_alias[lookup_chain];
  assign pass_alias = chain_alias[pass_lookup];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (rst || frame_start) begin
        chain_alias[i] <= CHAIN_BITS'(i);
      end else if (join_valid && chain_alias[i] == join_from) begin
        chain_alias[i] <= join_to;
      end
    end
  end

  // left neighbours and contour numbers
  // These tables and the contour table have no reset. An entry is read only
  // after its chain has opened or its contour has closed in the same frame.
  logic [CHAIN_BITS-1:0] contour_index;
  logic [CHAIN_BITS-1:0] chain_contour_read;

  assign contour_index = pass_odd ? first_chain : second_around;
  assign chain_contour_read = chain_contour[contour_index];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (open && update_chain == CHAIN_BITS'(i)) begin
        chain_left[i] <= update_first;
      end
      if (close && update_chain == CHAIN_BITS'(i)) begin
        chain_contour[i] <= update_contour;
      end
    end
  end

  // contour table
  // A contour without a parent stores its own ID as the parent.
  logic                  parent_write;
  logic [CHAIN_BITS-1:0] parent_contour;
  logic [CHAIN_BITS-1:0] parent_value;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (close && update_contour == CHAIN_BITS'(i)) begin
        contour_head[i] <= update_head;
        contour_hole[i] <= update_hole;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (parent_write && parent_contour == CHAIN_BITS'(i)) begin
        contour_parent[i] <= parent_value;
      end
    end
  end

  // contour reads shared with the lane egress port
  logic [CHAIN_BITS-1:0] around_index;
  logic                  around_hole;
  logic                  around_has_parent;
  logic [CHAIN_BITS-1:0] around_parent;

  always_comb begin
    around_index = cb_id;
    if (pass_running) begin
      around_index = pass_odd ? third_around : second_contour;
    end
  end

  assign around_hole = contour_hole[around_index];
  assign around_parent = contour_parent[around_index];
  assign around_has_parent = around_parent != around_index;

  // parent pass
  // Only the lowest chain of each joined set names a contour, and a chain is
  // the lowest of its set while its alias is still itself. Its left
  // neighbour's set has a lower ID, so that contour's parent is already
  // written when we read it. A neighbour of the other type encloses the
  // contour, and one of the same type shares its parent.
  logic pass_more;

  assign pass_more = pass_index < chains_opened;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      pass_index <= '0;
      pass_running <= 1'b0;
      pass_odd <= 1'b0;
      pass_done <= 1'b0;
    end else if (pass_start) begin
      pass_index <= '0;
      pass_running <= 1'b1;
      pass_odd <= 1'b0;
    end else if (pass_running) begin
      pass_odd <= !pass_odd;
      if (!pass_odd && pass_more) begin
        pass_index <= pass_index + 1'b1;
      end
      if (!pass_odd && !pass_more && !first_valid && !second_valid) begin
        pass_running <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_lookup <= '0;
    end else if (pass_odd) begin
      pass_lookup <= pass_chain;
    end else begin
      pass_lookup <= chain_left[pass_chain];
    end
  end

  // even phase: the chain and its left neighbour, then the contour's type
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      first_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (pass_running && !pass_odd) begin
      first_valid <= pass_more && pass_alias == pass_chain;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_odd) begin
      first_alone <= chain_left[pass_chain] == pass_chain;
      first_chain <= pass_chain;
      third_alone <= second_alone;
      third_hole <= around_hole;
      third_contour <= second_contour;
      third_around <= chain_contour_read;
    end
  end

  // odd phase: the contour and the set of the left neighbour
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      second_valid <= 1'b0;
    end else if (pass_running && pass_odd) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_odd) begin
      second_alone <= first_alone;
      second_contour <= chain_contour_read;
      second_around <= pass_alias;
    end
  end

  always_comb begin
    parent_write = pass_running && pass_odd && third_valid;
    parent_contour = third_contour;
    parent_value = third_contour;
    if (!third_alone && third_hole != around_hole) begin
      parent_value = third_around;
    end else if (!third_alone && around_has_parent) begin
      parent_value = around_parent;
    end
  end

  // read ports, one cycle
  always_ff @(posedge clk) begin
    ca_head <= contour_head[ca_id];
    cb_head <= contour_head[cb_id];
    cb_hole <= around_hole;
    cb_has_parent <= around_has_parent;
    cb_parent <= around_has_parent ? around_parent : '0;
  end

endmodule
