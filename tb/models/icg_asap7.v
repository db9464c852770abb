// ============================================================================
// icg_asap7.v : four-state model of the kit clock gate
// ============================================================================

// Used only by the Icarus runs, which have no model of the LVT cell.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
