// ============================================================================
// esch_part_pair_tb.sv : partition beside a mutated copy
// ============================================================================

module esch_part_pair_tb;

  import esch_pkg::*;

  localparam int OUT_W = 90;

  logic                       clk         = 1'b0;
  logic                       rst_n       = 1'b0;
  logic                       take_valid  = 1'b0;
  logic [COST_W-1:0]          take_cost   = '0;
  logic                       ret_valid   = 1'b0;
  logic [INDEX_W-1:0]         ret_index   = '0;
  logic [CREDIT_W-1:0]        ret_credits = '0;
  logic [GROUPS_PER_PART-1:0] grp_open    = '1;
  logic                       cfg_req     = 1'b0;
  logic                       cfg_write   = 1'b0;
  logic [INDEX_W:0]           cfg_addr    = '0;
  logic [3:0]                 cfg_mask    = '0;
  logic [WORD_W-1:0]          cfg_wdata   = '0;
  logic                       sweep_start = 1'b0;
  logic                       take_want   = 1'b0;

  logic [OUT_W-1:0]           out_original;
  logic [OUT_W-1:0]           out_mutant;

  int  seed       = 1;
  int  length     = 50000;
  int  cycles     = 0;
  int  mismatches = 0;
  int  offers     = 0;
  int  takes      = 0;
  int  returns    = 0;
  int  accesses   = 0;
  bit  ret_taken  = 0;
  bit  cfg_taken  = 0;

  always #5 clk = ~clk;

  // a take answers the offer of its own cycle
  assign take_valid = take_want & out_original[0];

  // outputs packed as offer, ret_ready, cfg_ready, cfg_rvalid, cfg_rdata,
  // then the sweep flags from bit 87 up
  esch_part u_original (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .offer_valid    (out_original[0]),
    .offer_index    (out_original[8:1]),
    .offer_class    (out_original[12:9]),
    .take_valid     (take_valid),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid),
    .ret_ready      (out_original[20]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (grp_open),
    .cfg_req        (cfg_req),
    .cfg_ready      (out_original[21]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (out_original[22]),
    .cfg_rdata      (out_original[86:23]),
    .sweep_start    (sweep_start),
    .sweep_headroom (out_original[87]),
    .sweep_credit   (out_original[88]),
    .sweep_busy     (out_original[89]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  esch_part_mutant u_mutant (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .offer_valid    (out_mutant[0]),
    .offer_index    (out_mutant[8:1]),
    .offer_class    (out_mutant[12:9]),
    .take_valid     (take_valid),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid),
    .ret_ready      (out_mutant[20]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (grp_open),
    .cfg_req        (cfg_req),
    .cfg_ready      (out_mutant[21]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (out_mutant[22]),
    .cfg_rdata      (out_mutant[86:23]),
    .sweep_start    (sweep_start),
    .sweep_headroom (out_mutant[87]),
    .sweep_credit   (out_mutant[88]),
    .sweep_busy     (out_mutant[89]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Bits 19:13 are left open by the offer fields.
  always @(negedge clk) begin
    cycles++;
    if (out_original[89:20] !== out_mutant[89:20] || out_original[12:0] !== out_mutant[12:0]) begin
      if (mismatches < 5) begin
        $display("cycle %0d: outputs %h/%h", cycles, out_original, out_mutant);
      end
      mismatches++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic cycle();
    @(negedge clk);
    ret_taken = ret_valid & out_original[20] & rst_n;
    cfg_taken = cfg_req & out_original[21] & rst_n;
    offers   += out_original[0] & rst_n;
    takes    += take_valid & rst_n;
    @(posedge clk);
    #1;
    returns  += ret_taken;
    accesses += cfg_taken;
    if (ret_taken || !rst_n) begin
      ret_valid = 1'b0;
    end
    if (cfg_taken || !rst_n) begin
      cfg_req = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", length));
    void'($urandom(seed));

    repeat (3) cycle();
    rst_n = 1'b1;

    // no return and no access for an index above 191
    while (cycles < length) begin
      take_want   = $urandom_range(99) < 50;
      take_cost   = $urandom_range(99) < 50 ? '0 : COST_W'($urandom);
      sweep_start = rst_n && $urandom_range(999) < 3;
      if (!ret_valid && rst_n && $urandom_range(99) < 30) begin
        ret_valid   = 1'b1;
        ret_index   = INDEX_W'($urandom_range(CONSUMERS - 1));
        ret_credits = $urandom;
      end
      if (!cfg_req && rst_n && $urandom_range(99) < 30) begin
        cfg_req   = 1'b1;
        cfg_write = $urandom_range(99) < 70;
        cfg_addr  = {1'($urandom_range(1)), INDEX_W'($urandom_range(CONSUMERS - 1))};
        cfg_mask  = $urandom;
        cfg_wdata = {$urandom, $urandom};
      end
      if ($urandom_range(99) < 2) begin
        grp_open = $urandom;
      end
      if ($urandom_range(9999) < 10) begin
        rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(1)) begin
        rst_n = 1'b1;
      end
      cycle();
    end

    $display("PAIR cycles %0d mismatches %0d offers %0d takes %0d returns %0d accesses %0d",
             cycles, mismatches, offers, takes, returns, accesses);
    $finish;
  end

endmodule
