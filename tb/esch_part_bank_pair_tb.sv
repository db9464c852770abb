// ============================================================================
// esch_part_bank_pair_tb.sv : consumer bank beside a mutated copy
// ============================================================================

module esch_part_bank_pair_tb;

  import esch_pkg::*;

  localparam int ENTRY_W          = $clog2(BANK_DEPTH);
  localparam int OUT_W            = 83;
  localparam int TEST_MODE_QUIET  = 16;
  localparam int TEST_MODE_SETTLE = 4;
  localparam int SWEEP_SPAN       = 400;

  logic                clk         = 1'b0;
  logic                rst_n       = 1'b0;
  logic                test_mode   = 1'b0;
  logic                debit_req   = 1'b0;
  logic [ENTRY_W-1:0]  debit_entry = '0;
  logic [COST_W-1:0]   debit_cost  = '0;
  logic                ret_req     = 1'b0;
  logic [ENTRY_W-1:0]  ret_entry   = '0;
  logic [CREDIT_W-1:0] ret_credits = '0;
  logic                cfg_req     = 1'b0;
  logic                cfg_aged    = 1'b0;
  logic [1:0]          cfg_kind    = '0;
  logic [ENTRY_W-1:0]  cfg_entry   = '0;
  logic [3:0]          cfg_mask    = '0;
  logic [WORD_W-1:0]   cfg_wdata   = '0;
  logic                sweep_start = 1'b0;

  logic [OUT_W-1:0]    out_original;
  logic [OUT_W-1:0]    out_mutant;

  int  seed        = 1;
  int  length      = 100000;
  int  cycles      = 0;
  int  mismatches  = 0;
  int  debits      = 0;
  int  returns     = 0;
  int  accesses    = 0;
  int  sweeps      = 0;
  int  toggles     = 0;
  int  since_sweep = SWEEP_SPAN;
  bit  ret_taken   = 0;
  bit  cfg_taken   = 0;

  always #5 clk = ~clk;

  // outputs packed as ret_issue, cfg_issue, cfg_done, cfg_word, sweep_active,
  // then the broadcast from bit 68 up
  esch_part_bank u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .debit_req          (debit_req),
    .debit_entry        (debit_entry),
    .debit_cost         (debit_cost),
    .ret_req            (ret_req),
    .ret_entry          (ret_entry),
    .ret_credits        (ret_credits),
    .ret_issue          (out_original[0]),
    .cfg_req            (cfg_req),
    .cfg_aged           (cfg_aged),
    .cfg_kind           (cfg_kind),
    .cfg_entry          (cfg_entry),
    .cfg_mask           (cfg_mask),
    .cfg_wdata          (cfg_wdata),
    .cfg_issue          (out_original[1]),
    .cfg_done           (out_original[2]),
    .cfg_word           (out_original[66:3]),
    .sweep_start        (sweep_start),
    .sweep_active       (out_original[67]),
    .bcast_valid        (out_original[68]),
    .bcast_entry        (out_original[74:69]),
    .bcast_class        (out_original[78:75]),
    .bcast_cpos         (out_original[79]),
    .bcast_clear        (out_original[80]),
    .bcast_set_eligible (out_original[81]),
    .bcast_eligible     (out_original[82])
  );

  esch_part_bank_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .debit_req          (debit_req),
    .debit_entry        (debit_entry),
    .debit_cost         (debit_cost),
    .ret_req            (ret_req),
    .ret_entry          (ret_entry),
    .ret_credits        (ret_credits),
    .ret_issue          (out_mutant[0]),
    .cfg_req            (cfg_req),
    .cfg_aged           (cfg_aged),
    .cfg_kind           (cfg_kind),
    .cfg_entry          (cfg_entry),
    .cfg_mask           (cfg_mask),
    .cfg_wdata          (cfg_wdata),
    .cfg_issue          (out_mutant[1]),
    .cfg_done           (out_mutant[2]),
    .cfg_word           (out_mutant[66:3]),
    .sweep_start        (sweep_start),
    .sweep_active       (out_mutant[67]),
    .bcast_valid        (out_mutant[68]),
    .bcast_entry        (out_mutant[74:69]),
    .bcast_class        (out_mutant[78:75]),
    .bcast_cpos         (out_mutant[79]),
    .bcast_clear        (out_mutant[80]),
    .bcast_set_eligible (out_mutant[81]),
    .bcast_eligible     (out_mutant[82])
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // ret_issue and cfg_issue follow the requests within the cycle, so the
  // outputs are compared and the handshakes taken at the falling edge
  always @(negedge clk) begin
    cycles++;
    if (out_original !== out_mutant) begin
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
    ret_taken = ret_req & out_original[0] & rst_n;
    cfg_taken = cfg_req & out_original[1] & rst_n;
    @(posedge clk);
    #1;
    debits   += debit_req & rst_n;
    returns  += ret_taken;
    accesses += cfg_taken;
    sweeps   += sweep_start & rst_n;
    if (ret_taken || !rst_n) begin
      ret_req = 1'b0;
    end
    if (cfg_taken || !rst_n) begin
      cfg_req = 1'b0;
    end
    since_sweep = (sweep_start && rst_n) ? 0 : since_sweep + 1;
    debit_req   = 1'b0;
    sweep_start = 1'b0;
  endtask

  task automatic new_access();
    cfg_req   = 1'b1;
    cfg_aged  = $urandom_range(1);
    cfg_kind  = $urandom;
    cfg_entry = $urandom;
    cfg_mask  = $urandom;
    cfg_wdata = {$urandom, $urandom};
  endtask

  // one cycle of functional traffic
  task automatic traffic();
    if (rst_n) begin
      debit_req   = $urandom_range(99) < 30;
      debit_entry = $urandom;
      debit_cost  = $urandom;
      if (!ret_req && $urandom_range(99) < 30) begin
        ret_req     = 1'b1;
        ret_entry   = $urandom;
        ret_credits = $urandom;
      end
      if (!cfg_req && $urandom_range(99) < 20) begin
        new_access();
      end
      sweep_start = $urandom_range(999) < 5;
    end
    if ($urandom_range(9999) < 10) begin
      rst_n = 1'b0;
    end else if (!rst_n && $urandom_range(1)) begin
      rst_n = 1'b1;
    end
    cycle();
  endtask

  // test_mode changes on an idle bank, after quiet cycles and with no sweep
  task automatic change_test_mode();
    rst_n = 1'b1;
    while (ret_req || cfg_req) begin
      cycle();
    end
    while (since_sweep < SWEEP_SPAN || out_original[67]) begin
      cycle();
    end
    repeat (TEST_MODE_QUIET + 2) cycle();
    test_mode = ~test_mode;
    toggles++;
    repeat (TEST_MODE_SETTLE + 2) cycle();
  endtask

  // word reads and writes only while test_mode is 1
  task automatic bypass_window();
    change_test_mode();
    repeat ($urandom_range(20, 200)) begin
      if (!cfg_req && $urandom_range(99) < 40) begin
        new_access();
      end
      cycle();
    end
    change_test_mode();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", length));
    void'($urandom(seed));

    repeat (3) cycle();
    rst_n = 1'b1;

    while (cycles < length) begin
      if ($urandom_range(9999) < 5) begin
        bypass_window();
      end else begin
        traffic();
      end
    end

    $display("PAIR cycles %0d mismatches %0d debits %0d returns %0d accesses %0d sweeps %0d test_mode changes %0d",
             cycles, mismatches, debits, returns, accesses, sweeps, toggles);
    $finish;
  end

endmodule
