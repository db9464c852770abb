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

  // stage-2 pick and the offer's upper bits
  input  logic [UPPER_W-1:0]              offer_upper,
  input  logic                            take_valid,
  input  logic                            picked,
  input  logic                            held_wins,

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
  output logic [CLASS_W-1:0]              offer_class,
  output logic [CLASS_W-1:0]              target_class,
  output logic                            headroom,
  output logic                            credit,
  output logic                            pending_any,
  input  logic [LEAVES-1:0]               flags_upper_hot,
  output logic [CLASS_W+2:0]              flags
);

  logic [LEAVES-1:0]              cand;
  logic [LEAVES-1:0]              alive;
  logic [LEAVES-1:0]              headroom_leaf;
  logic [LEAVES-1:0]              credit_leaf;
  logic [LEAVES-1:0]              pending_leaf;
  logic [LEAVES-1:0]              take_leaf;
  logic [LEAVES-1:0][CLASS_W-1:0] class_leaf;
  logic [LEAVES-1:0][CLASS_W+2:0] flags_leaf;
  logic [LEAVES-1:0]              target_hot;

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

  // flags, and the present classes of the offered leaf and the target
  always_comb begin
    flags        = '0;
    offer_class  = '0;
    target_class = '0;
    for (int u = 0; u < LEAVES; u++) begin
      flags        = flags | flags_leaf[u];
      offer_class  = offer_class | (alive[u] ? class_leaf[u] : '0);
      target_class = target_class | ((target_hot[u] & cand[u]) ? class_leaf[u] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Max tree
  // ---------------------------------------------------------------------------

  // The target is the subtree's winner, which stage 2 may pick for the next
  // offer. The tree runs over the other candidates, so that the subtree still
  // has a winner in the next cycle when the target is picked.
  for (genvar u = 0; u < LEAVES; u++) begin : g_target
    assign target_hot[u] = winner_valid & (winner_upper == UPPER_W'(u));
  end

  // The tree is a module of its own, so that synthesis balances it for all
  // of its inputs. Flattened, it was built for an early grp_open and a late
  // target, while grp_open arrives last.
  logic [UPPER_W-1:0] rest_upper;
  logic [CLASS_W-1:0] rest_class;

  esch_part_max_tree #(
    .LEAVES  (LEAVES),
    .UPPER_W (UPPER_W)
  ) u_tree (
    .cand       (cand & ~target_hot),
    .class_leaf (class_leaf),
    .rot_upper  (rot_upper),
    .best_upper (rest_upper),
    .best_class (rest_class)
  );

  // ---------------------------------------------------------------------------
  // Winner
  // ---------------------------------------------------------------------------

  // The winner is the better of two registered entries: the tree's result
  // over the rest, and one entry kept beside it, which is the target, the
  // displaced offer, the better of the two, or none. Stage 2's pick and
  // take_valid decide which, and the compare waits for the next cycle, so that it stays off
  // the path from grp_open. Entries are ordered by {class, upper XOR rot},
  // as in the tree, and class 0 stands for none. The compare uses the rot
  // with which both entries were loaded, because a take in that cycle has
  // advanced rot since.
  localparam int ENTRY_W = UPPER_W + CLASS_W;

  logic [ENTRY_W-1:0] rest_q;
  logic [ENTRY_W-1:0] extra_q;
  logic [UPPER_W-1:0] rot_q;

  function automatic logic over(input logic [ENTRY_W-1:0] a,
                                input logic [ENTRY_W-1:0] b,
                                input logic [UPPER_W-1:0] rotation);
    return {a[CLASS_W-1:0], a[ENTRY_W-1:CLASS_W] ^ rotation}
         > {b[CLASS_W-1:0], b[ENTRY_W-1:CLASS_W] ^ rotation};
  endfunction

  assign {winner_upper, winner_class} = over(extra_q, rest_q, rot_q) ? extra_q : rest_q;
  assign winner_valid                 = |winner_class;

  // Offer taken: the target stays unless stage 2 picked it. Offer kept: the
  // target stays. Offer displaced: it rejoins its own subtree in place of a
  // picked target, or the better of the two stays and the other enters the
  // tree again in the next cycle.
  logic [ENTRY_W-1:0] target;
  logic [ENTRY_W-1:0] offered;
  logic [ENTRY_W-1:0] better;
  logic [ENTRY_W-1:0] extra_if_take;
  logic [ENTRY_W-1:0] extra_if_keep;
  logic [ENTRY_W-1:0] extra_next;

  assign target  = {winner_upper, target_class};
  assign offered = {offer_upper, offer_class};
  assign better  = over(offered, target, rot_upper) ? offered : target;

  assign extra_if_take = picked ? '0 : target;
  assign extra_if_keep = held_wins ? target : (picked ? offered : better);

  esch_part_take_select #(
    .WIDTH (ENTRY_W)
  ) u_extra_select (
    .take_valid (take_valid),
    .if_take    (extra_if_take),
    .if_keep    (extra_if_keep),
    .next       (extra_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_q  <= '0;
      extra_q <= '0;
      rot_q   <= '0;
    end else begin
      rest_q  <= {rest_upper, rest_class};
      extra_q <= extra_next;
      rot_q   <= rot_upper;
    end
  end

endmodule
