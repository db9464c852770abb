// ============================================================================
// bench_icg_never_open.v : kit clock gate that never passes its clock
// ============================================================================

// Stands in for the kit cell in a gate run, which must then fail.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = 1'b0;

endmodule
