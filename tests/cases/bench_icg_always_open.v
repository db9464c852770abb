// ============================================================================
// bench_icg_always_open.v : kit clock gate that ignores its enable
// ============================================================================

// Stands in for the kit cell in a gate run, which must then fail.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
