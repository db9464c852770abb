// ============================================================================
// esch_part_max_tree.sv : first-stage max tree of a subtree
// ============================================================================

// Node n has children 2n and 2n+1, and the leaves start at TREE_LEAVES. A leaf
// that is no candidate enters with class 0, which stands for no winner. On a
// class tie the child with index bit k set wins when rot bit k is 0.
(* keep_hierarchy *)
module esch_part_max_tree
  import esch_pkg::*;
#(
  parameter int LEAVES  = CONSUMERS / SUBTREES,
  parameter int UPPER_W = INDEX_W - $clog2(SUBTREES)
) (
  input  logic [LEAVES-1:0]               cand,
  input  logic [LEAVES-1:0][CLASS_W-1:0]  class_leaf,
  input  logic [UPPER_W-1:0]              rot_upper,
  output logic [UPPER_W-1:0]              best_upper,
  output logic [CLASS_W-1:0]              best_class
);

  localparam int LEVELS      = UPPER_W;
  localparam int TREE_LEAVES = 1 << LEVELS;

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

  assign best_upper = node_upper[1];
  assign best_class = node_class[1];

endmodule
