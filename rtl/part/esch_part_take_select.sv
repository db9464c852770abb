// ============================================================================
// esch_part_take_select.sv : final select of the take-steered registers
// ============================================================================

// Synthesis keeps this module whole, so that take_valid reaches each register
// through one select. Flattened, Yosys turns the hold into a clock enable
// shared with held_wins, and ABC, which sees every input arrive at the clock
// edge, moves take_valid to the start of the held_wins compare.
(* keep_hierarchy *)
module esch_part_take_select #(
  parameter int WIDTH = 1
) (
  input  logic             take_valid,
  input  logic [WIDTH-1:0] if_take,
  input  logic [WIDTH-1:0] if_keep,
  output logic [WIDTH-1:0] next
);

  assign next = take_valid ? if_take : if_keep;

endmodule
