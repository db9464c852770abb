// ============================================================================
// esch_pick.sv : four-way final pick and global sweep start
// ============================================================================

module esch_pick
  import esch_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,

  // partition offers
  input  logic [PARTS-1:0]                 offer_valid,
  input  logic [PARTS-1:0][INDEX_W-1:0]    offer_index,
  input  logic [PARTS-1:0][CLASS_W-1:0]    offer_class,
  output logic [PARTS-1:0]                 take_valid,
  output logic [COST_W-1:0]                take_cost,

  // conditions
  // the flags of groups 12 to 15 of each partition do not exist at 192 consumers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUPS-1:0]                group_open,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             head_valid,
  input  logic [COST_W-1:0]                head_cost,
  input  logic                             grant_space,
  input  logic                             pool_hold,

  // grant
  output logic                             take,
  output logic [CONSUMER_W-1:0]            take_consumer,

  // sweep
  input  logic [PARTS-1:0]                 sweep_headroom,
  input  logic [PARTS-1:0]                 sweep_credit,
  input  logic [PARTS-1:0]                 sweep_busy,
  output logic                             sweep_start
);

  localparam int PART_W    = $clog2(PARTS);
  localparam int KEY_W     = CLASS_W + PART_W;
  localparam int GROUP_W   = $clog2(GROUPS_PER_PART);
  localparam int HOLDOFF   = 8;
  localparam int HOLDOFF_W = $clog2(HOLDOFF + 1);

  logic [PARTS-1:0]              candidate;
  logic [PARTS-1:0][PART_W-1:0]  priority_rank;
  logic [PARTS-1:0][KEY_W-1:0]   key;
  logic [PARTS-1:0]              winner;
  logic                          enable;
  logic [PART_W-1:0]             winner_part;
  logic [INDEX_W-1:0]            winner_index;

  logic [HOLDOFF_W-1:0]          holdoff;
  logic                          sweep_ready;

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < PARTS; part++) begin : g_candidate
    logic [GROUPS_PER_PART-1:0] part_open;

    assign part_open       = group_open[part*GROUP_STRIDE +: GROUPS_PER_PART];
    assign candidate[part] = offer_valid[part] & part_open[offer_index[part][INDEX_W-1 -: GROUP_W]];
    assign key[part]       = {offer_class[part], priority_rank[part]};
  end

  // ---------------------------------------------------------------------------
  // Four-way compare
  // ---------------------------------------------------------------------------

  // All pairs are compared in parallel to keep the path from the offer
  // registers to take_valid shallow. The rank makes every key unique.
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      winner[part] = candidate[part];
      for (int other = 0; other < PARTS; other++) begin
        if (other != part) begin
          winner[part] = winner[part] & (~candidate[other] | (key[part] > key[other]));
        end
      end
    end
  end

  assign enable     = head_valid & grant_space & ~pool_hold;
  assign take_valid = winner & {PARTS{enable}};
  assign take       = enable & (|candidate);
  assign take_cost  = head_cost;

  always_comb begin
    winner_part  = '0;
    winner_index = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (winner[part]) begin
        winner_part  = PART_W'(part);
        winner_index = offer_index[part];
      end
    end
  end

  assign take_consumer = {winner_part, winner_index};

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  // The partition just granted gets the lowest rank, the next one the highest.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int part = 0; part < PARTS; part++) begin
        priority_rank[part] <= PART_W'(PARTS - 1 - part);
      end
    end else if (take) begin
      for (int part = 0; part < PARTS; part++) begin
        priority_rank[part] <= winner_part - PART_W'(part);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep start
  // ---------------------------------------------------------------------------

  // After a pulse the reports are ignored for HOLDOFF cycles, the time the
  // partitions need to show the sweep on sweep_busy.
  assign sweep_ready = ~(|sweep_headroom) & ~(|sweep_busy) & (|sweep_credit) & (holdoff == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweep_start <= 1'b0;
      holdoff     <= '0;
    end else begin
      sweep_start <= sweep_ready;
      if (sweep_ready) begin
        holdoff <= HOLDOFF_W'(HOLDOFF);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
    end
  end

endmodule
