// ============================================================================
// esch_bus.sv : two-stage packet bus pipeline
// ============================================================================

module esch_bus
  import esch_pkg::*;
(
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,
  input  logic             scan_en,
  input  logic [BUS_W-1:0] bus_in,
  output logic [BUS_W-1:0] bus_out
);

  localparam int DATA_W  = BUS_VALID_BIT;
  localparam int SLICE_W = 32;
  localparam int SLICES  = DATA_W / SLICE_W;

  logic [BUS_W-1:0]      stage1;
  logic [BUS_W-1:DATA_W] stage2_side;
  logic [DATA_W-1:0]     stage2_data;
  logic                  data_enable;

  // ---------------------------------------------------------------------------
  // Stage 1: port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= bus_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------------

  // sideband and valid
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      stage2_side <= '0;
    end else begin
      stage2_side <= stage1[BUS_W-1:DATA_W];
    end
  end

  // The reset term keeps the gates open so that a reset on an idle bus is
  // still clocked into the data flops.
  assign data_enable = stage1[BUS_VALID_BIT] | ~rst_fabric_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic               slice_clk;
    logic [SLICE_W-1:0] slice_data;

    esch_clock_gate u_gate (
      .clk     (clk_fabric),
      .enable  (data_enable),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_fabric_n) begin
        slice_data <= '0;
      end else begin
        slice_data <= stage1[slice*SLICE_W +: SLICE_W];
      end
    end

    assign stage2_data[slice*SLICE_W +: SLICE_W] = slice_data;
  end

  assign bus_out = {stage2_side, stage2_data};

endmodule
