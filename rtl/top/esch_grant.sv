// ============================================================================
// esch_grant.sv : grant port with two-entry skid buffer
// ============================================================================

module esch_grant
  import esch_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // from the pick
  input  logic                  push,
  input  logic [EVENT_W-1:0]    push_event,
  input  logic [CONSUMER_W-1:0] push_consumer,
  output logic                  space,

  // grant port
  output logic                  gnt_valid,
  input  logic                  gnt_ready,
  output logic [EVENT_W-1:0]    gnt_event,
  output logic [CONSUMER_W-1:0] gnt_consumer,

  // counter pulse
  output logic                  grant_pulse
);

  logic                  skid_valid;
  logic [EVENT_W-1:0]    skid_event;
  logic [CONSUMER_W-1:0] skid_consumer;
  logic                  skid_clk;
  logic                  port_load;

  // The pick may load a grant whenever the skid entry is empty, so space
  // comes straight from a flop and never waits for gnt_ready.
  assign space     = ~skid_valid;
  assign port_load = ~gnt_valid | gnt_ready;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      gnt_valid    <= 1'b0;
      gnt_event    <= '0;
      gnt_consumer <= '0;
    end else if (port_load) begin
      gnt_valid <= skid_valid | push;
      if (skid_valid) begin
        gnt_event    <= skid_event;
        gnt_consumer <= skid_consumer;
      end else if (push) begin
        gnt_event    <= push_event;
        gnt_consumer <= push_consumer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~port_load;
    end else begin
      skid_valid <= push & ~port_load;
    end
  end

  // Loaded on every cycle that could need it, to keep push out of the enable.
  esch_clock_gate u_skid_gate (
    .clk     (clk_core),
    .enable  ((gnt_valid & ~skid_valid) | ~rst_core_n),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_core_n) begin
      skid_event    <= '0;
      skid_consumer <= '0;
    end else begin
      skid_event    <= push_event;
      skid_consumer <= push_consumer;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_pulse <= 1'b0;
    end else begin
      grant_pulse <= gnt_valid & gnt_ready;
    end
  end

endmodule
