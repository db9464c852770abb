// ============================================================================
// esch_part_offer.sv : second-stage pick, offer and take registers
// ============================================================================

module esch_part_offer
  import esch_pkg::*;
#(
  parameter int UPPER_W = INDEX_W - $clog2(SUBTREES),
  parameter int LEAVES  = CONSUMERS / SUBTREES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // subtree winners
  input  logic [SUBTREES-1:0]               winner_valid,
  input  logic [SUBTREES-1:0][UPPER_W-1:0]  winner_upper,
  input  logic [SUBTREES-1:0][CLASS_W-1:0]  winner_class,
  input  logic                              offer_alive,
  input  logic [CLASS_W-1:0]                 offer_fresh,
  input  logic [SUBTREES-1:0][CLASS_W-1:0]  target_fresh,
  input  logic                              withhold_take,
  input  logic                              withhold_keep,

  // partition ports, and the offer as held
  output logic                              offer_valid,
  output logic                              offer_held,
  output logic [INDEX_W-1:0]                offer_index,
  output logic [CLASS_W-1:0]                offer_class,
  input  logic                              take_valid,
  input  logic [COST_W-1:0]                 take_cost,

  // take register and rotation
  output logic                              take_valid_q,
  output logic [INDEX_W-1:0]                take_index_q,
  output logic [COST_W-1:0]                 take_cost_q,
  output logic [UPPER_W-1:0]                rot_upper,

  // stage-2 pick for the subtrees' next winners
  output logic [SUBTREES-1:0]               best,
  output logic                              held_wins,

  // decoded offer and take index for the leaves
  output logic [SUBTREES-1:0]               offer_sub_hot,
  output logic [LEAVES-1:0]                 offer_upper_hot,
  output logic [SUBTREES-1:0]               take_sub_hot,
  output logic [LEAVES-1:0]                 take_upper_hot
);

  localparam int SUB_W  = $clog2(SUBTREES);

  logic [INDEX_W-1:0] rot;

  // Tie order of a consumer: the subtree bits rank above the upper bits, as
  // in the two tree stages, so that the held offer is judged by the same
  // order as the subtree winners.
  function automatic logic [INDEX_W-1:0] order(input logic [INDEX_W-1:0] value,
                                               input logic [INDEX_W-1:0] rotation);
    logic [INDEX_W-1:0] mixed;

    mixed = value ^ rotation;
    return {mixed[SUB_W-1:0], mixed[INDEX_W-1:SUB_W]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 2 tree
  // ---------------------------------------------------------------------------

  // A binary tree over index[3:0], one level per subtree bit, with the tie
  // rule of the subtrees: on equal classes the child with bit k set wins
  // when rot bit k is 0. No subtree winner is the offer, since the subtrees
  // leave it out of their entries, so none is masked here. Class 0 stands
  // for no winner.
  logic [SUBTREES-1:0]               valid;
  logic [SUBTREES-1:0][INDEX_W-1:0]  index;
  logic [SUBTREES-1:0][LEAVES-1:0]   upper_hot;
  logic [SUBTREES-1:0]               held_beats;
  logic [CLASS_W-1:0]                node_class [1:2*SUBTREES-1];
  logic [SUBTREES-1:1]               node_right;

  for (genvar a = 0; a < SUBTREES; a++) begin : g_leaf
    assign index[a] = {winner_upper[a], SUB_W'(a)};
    assign valid[a] = winner_valid[a];
    assign node_class[SUBTREES+a] = winner_valid[a] ? winner_class[a] : '0;
    assign held_beats[a]          = {offer_class, order(offer_index, rot)} > {winner_class[a], order(index[a], rot)};

    for (genvar u = 0; u < LEAVES; u++) begin : g_upper
      assign upper_hot[a][u] = (winner_upper[a] == UPPER_W'(u));
    end
  end

  for (genvar n = 1; n < SUBTREES; n++) begin : g_node
    localparam int DEPTH = $clog2(n + 1) - 1;
    localparam int BIT   = SUB_W - 1 - DEPTH;

    assign node_right[n] = (node_class[2*n+1] > node_class[2*n])
                         | ((node_class[2*n+1] == node_class[2*n]) & ~rot[BIT]);
    assign node_class[n] = node_right[n] ? node_class[2*n+1] : node_class[2*n];
  end

  // a winner is best when it won at every node on its way to the root
  for (genvar a = 0; a < SUBTREES; a++) begin : g_best
    logic [SUB_W-1:0] won;

    for (genvar d = 0; d < SUB_W; d++) begin : g_level
      localparam int NODE = (SUBTREES + a) >> (SUB_W - d);
      localparam bit SIDE = 1'(((SUBTREES + a) >> (SUB_W - 1 - d)) & 1);

      assign won[d] = (node_right[NODE] == SIDE);
    end

    assign best[a] = valid[a] & (&won);
  end

  logic               tree_valid;
  logic [INDEX_W-1:0] tree_index;
  logic [CLASS_W-1:0] tree_class;
  logic [LEAVES-1:0]  tree_upper_hot;

  // A new offer takes its leaf's present class, or the winner's class when
  // the leaf has just stopped being a candidate.
  logic [CLASS_W-1:0] tree_fresh;

  always_comb begin
    tree_index     = '0;
    tree_class     = '0;
    tree_fresh     = '0;
    tree_upper_hot = '0;
    for (int a = 0; a < SUBTREES; a++) begin
      tree_index     = tree_index | (best[a] ? index[a] : '0);
      tree_class     = tree_class | (best[a] ? winner_class[a] : '0);
      tree_fresh     = tree_fresh | (best[a] ? target_fresh[a] : '0);
      tree_upper_hot = tree_upper_hot | (best[a] ? upper_hot[a] : '0);
    end
  end

  assign tree_valid = |valid;

  // ---------------------------------------------------------------------------
  // Held offer against the stage-2 winner
  // ---------------------------------------------------------------------------

  logic held_valid;

  // The held offer is weighed against every winner by the full key, since it
  // can lie in a winner's subtree. The compares run beside the tree, which
  // is too slow to come first.
  assign held_valid = offer_held & offer_alive;
  assign held_wins  = held_valid & (&(held_beats | ~valid));

  // take_valid arrives late in the cycle (the top's four-way pick lies
  // between offer and take), so every register that it steers gets two
  // finished next states, the reset already applied to both, and take_valid
  // drives only the final two-way select.
  localparam int OFFER_W = 1 + INDEX_W + CLASS_W + SUBTREES + LEAVES;

  logic [OFFER_W-1:0] offer_state;
  logic [OFFER_W-1:0] offer_tree;
  logic [OFFER_W-1:0] offer_if_take;
  logic [OFFER_W-1:0] offer_if_keep;

  // The offer index is also kept decoded, so that the leaf masks of the next
  // cycle start from flops. A kept offer takes its leaf's present class.
  assign offer_state = {offer_held, offer_index, offer_fresh, offer_sub_hot, offer_upper_hot};
  assign offer_tree  = {tree_valid, tree_index, (|tree_fresh) ? tree_fresh : tree_class, best, tree_upper_hot};

  // taken: the tree's choice, which masks the taken offer
  assign offer_if_take = rst_n ? offer_tree : '0;

  // not taken: the held offer stays while it beats the stage-2 winner
  always_comb begin
    if (!rst_n) begin
      offer_if_keep = '0;
    end else if (held_wins) begin
      offer_if_keep = offer_state;
    end else begin
      offer_if_keep = offer_tree;
    end
  end

  logic [OFFER_W-1:0] offer_next;

  esch_part_take_select #(
    .WIDTH (OFFER_W)
  ) u_offer_select (
    .take_valid (take_valid),
    .if_take    (offer_if_take),
    .if_keep    (offer_if_keep),
    .next       (offer_next)
  );

  always_ff @(posedge clk) begin
    {offer_held, offer_index, offer_class, offer_sub_hot, offer_upper_hot} <= offer_next;
  end

  // The port shows the offer unless the return queue withholds it. The
  // withheld offer stays held, and offer_valid comes straight from a flop
  // because the top's pick lies between the offer and the take.
  logic shown_next;

  esch_part_take_select #(
    .WIDTH (1)
  ) u_shown_select (
    .take_valid (take_valid),
    .if_take    (offer_if_take[OFFER_W-1] & ~withhold_take),
    .if_keep    (offer_if_keep[OFFER_W-1] & ~withhold_keep),
    .next       (shown_next)
  );

  always_ff @(posedge clk) begin
    offer_valid <= shown_next;
  end

  // ---------------------------------------------------------------------------
  // Take register and rotation
  // ---------------------------------------------------------------------------

  localparam int TAKE_W = INDEX_W + COST_W + LEAVES + INDEX_W;

  logic [TAKE_W-1:0] take_state;
  logic [TAKE_W-1:0] take_if_take;
  logic [TAKE_W-1:0] take_if_keep;

  assign take_state   = {take_index_q, take_cost_q, take_upper_hot, rot};
  assign take_if_take = rst_n ? {offer_index, take_cost, offer_upper_hot, rot + 1'b1} : '0;
  assign take_if_keep = rst_n ? take_state : '0;

  logic [TAKE_W-1:0] take_next;

  esch_part_take_select #(
    .WIDTH (TAKE_W)
  ) u_take_select (
    .take_valid (take_valid),
    .if_take    (take_if_take),
    .if_keep    (take_if_keep),
    .next       (take_next)
  );

  always_ff @(posedge clk) begin
    take_valid_q <= take_valid & rst_n;
    take_sub_hot <= take_valid ? (rst_n ? offer_sub_hot : '0) : '0;
    {take_index_q, take_cost_q, take_upper_hot, rot} <= take_next;
  end

  assign rot_upper = rot[INDEX_W-1:INDEX_W-UPPER_W];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start once rst_n has been seen low at a clock edge. From an
  // all-ones or random start it comes through the top's reset synchronizer
  // and stays high for the first cycles. The initial statement clears the
  // flag after the simulator's random start.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!take_valid || offer_valid);
      for (int a = 0; a < SUBTREES; a++) begin
        assert (!(offer_held && winner_valid[a] && (index[a] == offer_index)));
      end
      assert (!(take_valid_q && offer_held && (offer_index == take_index_q)));
      assert (offer_sub_hot == (offer_held ? (SUBTREES'(1) << offer_index[SUB_W-1:0]) : '0));
      assert (!offer_held || (offer_upper_hot == (LEAVES'(1) << offer_index[INDEX_W-1:SUB_W])));
    end
  end
`endif

endmodule
