// ============================================================================
// flat_timing_part_missing.v : partition netlist without its module
// ============================================================================

// Read in place of the partition's netlist, this leaves every esch_part
// instance of the top a black box.
module esch_part_spare (clk_core);
  input clk_core;
endmodule
