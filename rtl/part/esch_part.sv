// ============================================================================
// esch_part.sv : consumer partition with max tree and banks
// ============================================================================

module esch_part
  import esch_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,

  // offer and take
  output logic                       offer_valid,
  output logic [INDEX_W-1:0]         offer_index,
  output logic [CLASS_W-1:0]         offer_class,
  input  logic                       take_valid,
  input  logic [COST_W-1:0]          take_cost,

  // returns
  input  logic                       ret_valid,
  output logic                       ret_ready,
  input  logic [INDEX_W-1:0]         ret_index,
  input  logic [CREDIT_W-1:0]        ret_credits,

  // tenant groups
  input  logic [GROUPS_PER_PART-1:0] grp_open,

  // configuration
  input  logic                       cfg_req,
  output logic                       cfg_ready,
  input  logic                       cfg_write,
  input  logic [INDEX_W:0]           cfg_addr,
  input  logic [3:0]                 cfg_mask,
  input  logic [WORD_W-1:0]          cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [WORD_W-1:0]          cfg_rdata,

  // sweep
  input  logic                       sweep_start,
  output logic                       sweep_headroom,
  output logic                       sweep_credit,
  output logic                       sweep_busy,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  // scan_in is stitched by scan insertion after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]     scan_out
);

  localparam int SUB_W   = $clog2(SUBTREES);
  localparam int UPPER_W = INDEX_W - SUB_W;
  localparam int LEAVES  = CONSUMERS / SUBTREES;
  localparam int BANK_W  = $clog2(BANKS);
  localparam int ENTRY_W = $clog2(BANK_DEPTH);
  localparam int FLAGS_W = CLASS_W + 3;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Offer, take register and rotation
  // ---------------------------------------------------------------------------

  logic [SUBTREES-1:0]              winner_valid;
  logic [SUBTREES-1:0][UPPER_W-1:0] winner_upper;
  logic [SUBTREES-1:0][CLASS_W-1:0] winner_class;
  logic [SUBTREES-1:0]              alive_sub;
  logic [BANKS-1:0]                 bank_block;
  logic                             take_valid_q;
  logic [INDEX_W-1:0]               take_index_q;
  logic [COST_W-1:0]                take_cost_q;
  logic [UPPER_W-1:0]               rot_upper;
  logic [SUBTREES-1:0]              offer_sub_hot;
  logic [LEAVES-1:0]                offer_upper_hot;
  logic [SUBTREES-1:0]              take_sub_hot;
  logic [LEAVES-1:0]                take_upper_hot;
  logic [SUBTREES-1:0]              best_sub;
  logic                             held_wins;
  logic [SUBTREES-1:0][CLASS_W-1:0] offer_class_sub;
  logic [CLASS_W-1:0]               offer_fresh;
  logic [SUBTREES-1:0][CLASS_W-1:0] target_fresh;
  logic                             offer_held;
  logic [BANKS-1:0]                 ret_late_next;
  logic [BANKS-1:0]                 ret_head_late_next;
  logic                             withhold_take;
  logic                             withhold_keep;

  // present class of the offered leaf
  always_comb begin
    offer_fresh = '0;
    for (int s = 0; s < SUBTREES; s++) begin
      offer_fresh = offer_fresh | offer_class_sub[s];
    end
  end

  esch_part_offer u_offer (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .winner_valid    (winner_valid),
    .winner_upper    (winner_upper),
    .winner_class    (winner_class),
    .offer_alive     (|alive_sub),
    .offer_fresh     (offer_fresh),
    .target_fresh    (target_fresh),
    .withhold_take   (withhold_take),
    .withhold_keep   (withhold_keep),
    .offer_valid     (offer_valid),
    .offer_held      (offer_held),
    .offer_index     (offer_index),
    .offer_class     (offer_class),
    .take_valid      (take_valid),
    .take_cost       (take_cost),
    .take_valid_q    (take_valid_q),
    .take_index_q    (take_index_q),
    .take_cost_q     (take_cost_q),
    .rot_upper       (rot_upper),
    .best            (best_sub),
    .held_wins       (held_wins),
    .offer_sub_hot   (offer_sub_hot),
    .offer_upper_hot (offer_upper_hot),
    .take_sub_hot    (take_sub_hot),
    .take_upper_hot  (take_upper_hot)
  );

  // The next offer is withheld while a late return cannot issue in the
  // next cycle. A late head cannot when this cycle's offer is taken on its
  // bank.
  logic [BANK_W-1:0] offer_bank;

  assign offer_bank    = BANK_W'(offer_index % INDEX_W'(BANKS));
  assign withhold_keep = |ret_late_next;
  assign withhold_take = withhold_keep | ret_head_late_next[offer_bank];

  // ---------------------------------------------------------------------------
  // Return queue and configuration
  // ---------------------------------------------------------------------------

  // A bank has spare cover when at least two subtree winners sit on other
  // banks, so that blocking it leaves candidates to offer.
  localparam int SPARE_WINNERS = 2;

  logic [BANKS-1:0] spare;
  logic [BANKS-1:0] spare_next;

  always_comb begin
    int                count [BANKS];
    logic [BANK_W-1:0] bank;

    for (int b = 0; b < BANKS; b++) begin
      count[b] = 0;
    end
    for (int s = 0; s < SUBTREES; s++) begin
      bank = BANK_W'({winner_upper[s], SUB_W'(s)} % INDEX_W'(BANKS));
      for (int b = 0; b < BANKS; b++) begin
        if (winner_valid[s] && bank != BANK_W'(b)) begin
          count[b] = count[b] + 1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      spare_next[b] = (count[b] >= SPARE_WINNERS);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      spare <= '0;
    end else begin
      spare <= spare_next;
    end
  end

  logic [BANKS-1:0]                 ret_head_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]    ret_head_entry;
  logic [BANKS-1:0][CREDIT_W-1:0]   ret_head_credits;
  logic [BANKS-1:0]                 ret_issue;
  logic [BANKS-1:0]                 ret_block;

  esch_part_retq u_retq (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_index    (ret_index),
    .ret_credits  (ret_credits),
    .head_valid   (ret_head_valid),
    .head_entry   (ret_head_entry),
    .head_credits (ret_head_credits),
    .head_issue   (ret_issue),
    .offer_valid  (offer_held),
    .spare        (spare),
    .block        (ret_block),
    .late_next      (ret_late_next),
    .head_late_next (ret_head_late_next)
  );

  logic [BANKS-1:0]                 cfg_bank_req;
  logic                             cfg_bank_aged;
  logic [1:0]                       cfg_bank_kind;
  logic [ENTRY_W-1:0]               cfg_bank_entry;
  logic [3:0]                       cfg_bank_mask;
  logic [WORD_W-1:0]                cfg_bank_wdata;
  logic [BANKS-1:0]                 cfg_issue;
  logic [BANKS-1:0]                 cfg_done;
  logic [BANKS-1:0][WORD_W-1:0]     cfg_word;
  logic [BANKS-1:0]                 cfg_block;
  logic [LEAVES-1:0]                flags_upper_hot;
  logic [SUBTREES-1:0][FLAGS_W-1:0] flags_sub;

  esch_part_cfg u_cfg (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg_req         (cfg_req),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_mask        (cfg_mask),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .bank_req        (cfg_bank_req),
    .bank_aged       (cfg_bank_aged),
    .bank_kind       (cfg_bank_kind),
    .bank_entry      (cfg_bank_entry),
    .bank_mask       (cfg_bank_mask),
    .bank_wdata      (cfg_bank_wdata),
    .bank_issue      (cfg_issue),
    .bank_done       (cfg_done),
    .bank_word       (cfg_word),
    .block           (cfg_block),
    .flags_upper_hot (flags_upper_hot),
    .flags           (flags_sub)
  );

  assign bank_block = ret_block | cfg_block;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANK_W-1:0]                take_bank;
  logic [ENTRY_W-1:0]               take_entry;
  logic [BANKS-1:0]                 sweep_active;
  logic [BANKS-1:0]                 bcast_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]    bcast_entry;
  logic [BANKS-1:0][CLASS_W-1:0]    bcast_class;
  logic [BANKS-1:0]                 bcast_cpos;
  logic [BANKS-1:0]                 bcast_clear;
  logic [BANKS-1:0]                 bcast_set_eligible;
  logic [BANKS-1:0]                 bcast_eligible;
  logic [BANKS-1:0]                 leaf_gclk;

  assign take_bank  = BANK_W'(take_index_q % INDEX_W'(BANKS));
  assign take_entry = ENTRY_W'(take_index_q / INDEX_W'(BANKS));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    esch_part_bank u_bank (
      .clk                (clk_core),
      .rst_n              (rst_core_n),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .debit_req          (take_valid_q & (take_bank == BANK_W'(b))),
      .debit_entry        (take_entry),
      .debit_cost         (take_cost_q),
      .ret_req            (ret_head_valid[b]),
      .ret_entry          (ret_head_entry[b]),
      .ret_credits        (ret_head_credits[b]),
      .ret_issue          (ret_issue[b]),
      .cfg_req            (cfg_bank_req[b]),
      .cfg_aged           (cfg_bank_aged),
      .cfg_kind           (cfg_bank_kind),
      .cfg_entry          (cfg_bank_entry),
      .cfg_mask           (cfg_bank_mask),
      .cfg_wdata          (cfg_bank_wdata),
      .cfg_issue          (cfg_issue[b]),
      .cfg_done           (cfg_done[b]),
      .cfg_word           (cfg_word[b]),
      .sweep_start        (sweep_start),
      .sweep_active       (sweep_active[b]),
      .bcast_valid        (bcast_valid[b]),
      .bcast_entry        (bcast_entry[b]),
      .bcast_class        (bcast_class[b]),
      .bcast_cpos         (bcast_cpos[b]),
      .bcast_clear        (bcast_clear[b]),
      .bcast_set_eligible (bcast_set_eligible[b]),
      .bcast_eligible     (bcast_eligible[b])
    );

    // leaf class, cpos and eligible of this bank
    esch_clock_gate u_leaf_gate (
      .clk     (clk_core),
      .enable  (bcast_valid[b] | ~rst_core_n),
      .scan_en (scan_en),
      .gclk    (leaf_gclk[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Subtrees
  // ---------------------------------------------------------------------------

  logic [SUBTREES-1:0] headroom_sub;
  logic [SUBTREES-1:0] credit_sub;
  logic [SUBTREES-1:0] pending_sub;

  for (genvar s = 0; s < SUBTREES; s++) begin : g_sub
    logic [LEAVES-1:0]              leaf_block;
    logic [LEAVES-1:0]              leaf_clk;
    logic [LEAVES-1:0]              leaf_hit;
    logic [LEAVES-1:0][CLASS_W-1:0] leaf_class;
    logic [LEAVES-1:0]              leaf_cpos;
    logic [LEAVES-1:0]              leaf_clear;
    logic [LEAVES-1:0]              leaf_set_eligible;
    logic [LEAVES-1:0]              leaf_eligible;

    // each leaf listens to the broadcast of its own bank
    for (genvar u = 0; u < LEAVES; u++) begin : g_lane
      localparam int INDEX = u * SUBTREES + s;
      localparam int BANK  = INDEX % BANKS;
      localparam int ENTRY = INDEX / BANKS;

      assign leaf_block[u]        = bank_block[BANK];
      assign leaf_clk[u]          = leaf_gclk[BANK];
      assign leaf_hit[u]          = bcast_valid[BANK] & (bcast_entry[BANK] == ENTRY_W'(ENTRY));
      assign leaf_class[u]        = bcast_class[BANK];
      assign leaf_cpos[u]         = bcast_cpos[BANK];
      assign leaf_clear[u]        = bcast_clear[BANK];
      assign leaf_set_eligible[u] = bcast_set_eligible[BANK];
      assign leaf_eligible[u]     = bcast_eligible[BANK];
    end

    esch_part_subtree u_subtree (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .grp_open          (grp_open),
      .leaf_block        (leaf_block),
      .offer_here        (offer_sub_hot[s]),
      .offer_upper_hot   (offer_upper_hot),
      .take_here         (take_sub_hot[s]),
      .take_upper_hot    (take_upper_hot),
      .rot_upper         (rot_upper),
      .offer_upper       (offer_index[INDEX_W-1:SUB_W]),
      .take_valid        (take_valid),
      .picked            (best_sub[s]),
      .held_wins         (held_wins),
      .leaf_clk          (leaf_clk),
      .leaf_hit          (leaf_hit),
      .leaf_class        (leaf_class),
      .leaf_cpos         (leaf_cpos),
      .leaf_clear        (leaf_clear),
      .leaf_set_eligible (leaf_set_eligible),
      .leaf_eligible     (leaf_eligible),
      .winner_valid      (winner_valid[s]),
      .winner_upper      (winner_upper[s]),
      .winner_class      (winner_class[s]),
      .offer_alive       (alive_sub[s]),
      .offer_class       (offer_class_sub[s]),
      .target_class      (target_fresh[s]),
      .headroom          (headroom_sub[s]),
      .credit            (credit_sub[s]),
      .pending_any       (pending_sub[s]),
      .flags_upper_hot   (flags_upper_hot),
      .flags             (flags_sub[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Sweep status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweep_headroom <= 1'b0;
      sweep_credit   <= 1'b0;
      sweep_busy     <= 1'b0;
    end else begin
      sweep_headroom <= |headroom_sub;
      sweep_credit   <= |credit_sub;
      sweep_busy     <= take_valid_q | (|pending_sub) | (|sweep_active);
    end
  end

endmodule
