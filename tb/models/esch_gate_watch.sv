// ============================================================================
// esch_gate_watch.sv : pulse count of every kit clock gate
// ============================================================================

module esch_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import esch_model::*;

  gate_record record;
  longint     pulses = 0;

  initial begin
    record = new($sformatf("%m"));
    gates.push_back(record);
  end

  // a gated clock rises only on a rising edge of its own clock
  always @(posedge GCLK) begin
    pulses++;
    if ($realtime != last_rise) begin
      $error("%m: gated clock rises at %0.3f ns, on no rising edge of clk_core, clk_fabric or clk_apb",
             $realtime);
    end
  end

  // the count reaches the bench only when it asks, which keeps the watcher cheap
  always @(gate_sample) begin
    record.pulses = pulses;
  end

endmodule

// The watcher sits in the kit cell, which keeps its name in the RTL, in
// netlists and in flattened mutant runs alike.
bind ICGx2_ASAP7_75t_L esch_gate_watch u_gate_watch (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
