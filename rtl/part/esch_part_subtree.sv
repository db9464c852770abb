// ============================================================================
// esch_part_subtree.sv : leaf state and first-stage max tree
// ============================================================================

module esch_part_subtree
  import esch_pkg::*;
#(
  parameter int LEAVES  = CONSUMERS / SUBTREES,
  parameter int UPPER_W = INDEX_W - $clog2(SUBTREES)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // masks
  input  logic [LEAVES-1:0]               grp_open,
  input  logic [LEAVES-1:0]               leaf_block,
  input  logic                            offer_here,
  input  logic [LEAVES-1:0]               offer_upper_hot,
  input  logic                            take_here,
  input  logic [LEAVES-1:0]               take_upper_hot,
  input  logic [UPPER_W-1:0]              rot_upper,

  // write broadcast, one lane per leaf
  input  logic [LEAVES-1:0]               leaf_clk,
  input  logic [LEAVES-1:0]               leaf_hit,
  input  logic [LEAVES-1:0][CLASS_W-1:0]  leaf_class,
  input  logic [LEAVES-1:0]               leaf_cpos,
  input  logic [LEAVES-1:0]               leaf_clear,
  input  logic [LEAVES-1:0]               leaf_set_eligible,
  input  logic [LEAVES-1:0]               leaf_eligible,

  // subtree winner
  output logic                            winner_valid,
  output logic [UPPER_W-1:0]              winner_upper,
  output logic [CLASS_W-1:0]              winner_class,

  // status and flag read
  output logic                            offer_alive,
  output logic                            headroom,
  output logic                            credit,
  output logic                            pending_any,
  input  logic [LEAVES-1:0]               flags_upper_hot,
  output logic [CLASS_W+2:0]              flags
);

  localparam int LEVELS      = UPPER_W;
  localparam int TREE_LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0]              cand;
  logic [LEAVES-1:0]              alive;
  logic [LEAVES-1:0]              headroom_leaf;
  logic [LEAVES-1:0]              credit_leaf;
  logic [LEAVES-1:0]              pending_leaf;
  logic [LEAVES-1:0]              take_leaf;
  logic [LEAVES-1:0][CLASS_W-1:0] class_leaf;
  logic [LEAVES-1:0][CLASS_W+2:0] flags_leaf;

  // ---------------------------------------------------------------------------
  // Leaves
  // ---------------------------------------------------------------------------

  for (genvar u = 0; u < LEAVES; u++) begin : g_leaf
    logic               eligible;
    logic [CLASS_W-1:0] class_q;
    logic               cpos;
    logic               pending;
    logic               base;
    logic               offer_hit;
    logic               take_hit;

    // class, cpos and eligible change only on a write to this bank
    always_ff @(posedge leaf_clk[u]) begin
      if (!rst_n) begin
        eligible <= 1'b0;
        class_q  <= '0;
        cpos     <= 1'b0;
      end else if (leaf_hit[u]) begin
        class_q <= leaf_class[u];
        cpos    <= leaf_cpos[u];
        if (leaf_set_eligible[u]) begin
          eligible <= leaf_eligible[u];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (take_hit) begin
        pending <= 1'b1;
      end else if (leaf_hit[u] && leaf_clear[u]) begin
        pending <= 1'b0;
      end
    end

    // candidate
    assign base      = eligible & (|class_q) & ~pending & grp_open[u] & ~leaf_block[u];
    assign offer_hit = offer_here & offer_upper_hot[u];
    assign take_hit  = take_here & take_upper_hot[u];
    assign cand[u]   = base & ~offer_hit & ~take_hit;
    assign alive[u]  = base & offer_hit;

    // status
    assign headroom_leaf[u] = eligible & (|class_q) & grp_open[u];
    assign credit_leaf[u]   = eligible & cpos & grp_open[u];
    assign pending_leaf[u]  = pending;
    assign class_leaf[u]    = class_q;
    assign flags_leaf[u]    = flags_upper_hot[u] ? {cpos, pending, class_q, eligible} : '0;
    assign take_leaf[u]     = take_hit;
  end

`ifndef SYNTHESIS
  // The check starts once rst_n has been seen low at a clock edge, because
  // it stays high for the first cycles of an all-ones or random start. The
  // initial statement clears the flag after the simulator's random start.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Debit lands within 8 cycles of the pick. The check stays outside the leaf
  // loop because Verilator shares one $past history among generate instances.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (($past(take_leaf, 7) & pending_leaf) == '0);
    end
  end
`endif

  assign offer_alive = |alive;
  assign headroom    = |headroom_leaf;
  assign credit      = |credit_leaf;
  assign pending_any = |pending_leaf;

  always_comb begin
    flags = '0;
    for (int u = 0; u < LEAVES; u++) begin
      flags = flags | flags_leaf[u];
    end
  end

  // ---------------------------------------------------------------------------
  // Max tree
  // ---------------------------------------------------------------------------

  // Node n has children 2n and 2n+1, and the leaves start at TREE_LEAVES. A
  // leaf that is no candidate enters with class 0, which stands for no winner.
  // On a class tie the child with index bit k set wins when rot bit k is 0.
  logic [CLASS_W-1:0] node_class [1:2*TREE_LEAVES-1];
  logic [UPPER_W-1:0] node_upper [1:2*TREE_LEAVES-1];

  for (genvar p = 0; p < TREE_LEAVES; p++) begin : g_base
    if (p < LEAVES) begin : g_real
      assign node_class[TREE_LEAVES+p] = cand[p] ? class_leaf[p] : '0;
      assign node_upper[TREE_LEAVES+p] = UPPER_W'(p);
    end else begin : g_pad
      assign node_class[TREE_LEAVES+p] = '0;
      assign node_upper[TREE_LEAVES+p] = '0;
    end
  end

  for (genvar n = 1; n < TREE_LEAVES; n++) begin : g_node
    localparam int DEPTH = $clog2(n + 1) - 1;
    localparam int BIT   = LEVELS - 1 - DEPTH;
    logic right_wins;

    assign right_wins = (node_class[2*n+1] > node_class[2*n])
                      | ((node_class[2*n+1] == node_class[2*n]) & ~rot_upper[BIT]);

    assign node_class[n] = right_wins ? node_class[2*n+1] : node_class[2*n];
    assign node_upper[n] = right_wins ? node_upper[2*n+1] : node_upper[2*n];
  end

  // winner register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_upper <= '0;
      winner_class <= '0;
    end else begin
      winner_valid <= |cand;
      winner_upper <= node_upper[1];
      winner_class <= node_class[1];
    end
  end

endmodule
