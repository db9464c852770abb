// ============================================================================
// esch_part_tb.sv : self-checking testbench at the partition ports
// ============================================================================

module esch_part_tb;

  import esch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real SETTLE_NS      = 0.05;

  localparam int  SUB_W          = $clog2(SUBTREES);
  localparam int  UPPER_W        = INDEX_W - SUB_W;
  localparam int  ROT_SPAN       = 1 << INDEX_W;
  localparam int  CREDIT_MAX     = 32767;
  localparam int  COST_MAX       = 4095;

  // Core cycles from an input to the offer that must reflect it. A take in
  // c0 keeps its consumer out of the offers of c1 to c6. A return issued to
  // its bank in cycle c reaches the leaf at the end of c + 3, stage 1 at the
  // end of c + 4 and the offer at the end of c + 5. A word write reaches its
  // leaf at the edge that raises cfg_rvalid, and grp_open acts within two
  // cycles.
  localparam int  TAKE_MASK      = 6;
  localparam int  RETURN_LATENCY = 6;
  localparam int  CONFIG_LATENCY = 2;
  localparam int  GROUP_LATENCY  = 2;

  // A return that waits 4 cycles or a configuration access that waits 16
  // removes its bank from the offers. The model cannot see the block, so a
  // bank counts as possibly blocked a little earlier and longer than that.
  localparam int  RETURN_AGE     = 2;
  localparam int  CONFIG_AGE     = 12;
  localparam int  BLOCK_TAIL     = 3;

  // A return that has waited 7 cycles and cannot issue makes the partition
  // withhold its offer. The model's returns issue no later than the real
  // ones, so a missing offer is excused from one cycle before that.
  localparam int  RETURN_LATE    = 6;

  localparam int  TAKE_NONE      = 0;
  localparam int  TAKE_ONE       = 1;
  localparam int  TAKE_EVERY     = 2;
  localparam int  TAKE_RANDOM    = 3;
  localparam int  TAKE_UNTIL     = 4;

  // A return on a busy bank must issue within this many cycles of its
  // accepting edge.
  localparam int  RETURN_WAIT    = 9;

  string  test_name;
  int     seed;
  int     error_limit;
  int     expect_class;
  int     random_cycles;
  int     subtree_cycles;
  int     set_cycles;
  int     random_sets;
  int     tie_rounds;
  int     tie_cycles;
  bit     trace;
  int     watch;

  initial begin
    test_name      = "held_class";
    seed           = 1;
    error_limit    = 20;
    expect_class   = 15;
    random_cycles  = 100000;
    subtree_cycles = 3000;
    set_cycles     = 20000;
    random_sets    = 3;
    tie_rounds     = 8;
    tie_cycles     = 10000;
    trace          = $test$plusargs("trace");
    watch          = -1;
    void'($value$plusargs("watch=%d", watch));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("expect_class=%d", expect_class));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("subtree_cycles=%d", subtree_cycles));
    void'($value$plusargs("set_cycles=%d", set_cycles));
    void'($value$plusargs("random_sets=%d", random_sets));
    void'($value$plusargs("tie_rounds=%d", tie_rounds));
    void'($value$plusargs("tie_cycles=%d", tie_cycles));
  end

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================

  logic clk_core = 1'b0;

  initial begin
    #0.31;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;

  logic                       rst_core_n  = 1'b0;
  logic                       offer_valid;
  logic [INDEX_W-1:0]         offer_index;
  logic [CLASS_W-1:0]         offer_class;
  logic                       take_valid  = 1'b0;
  logic [COST_W-1:0]          take_cost   = '0;
  logic                       ret_valid   = 1'b0;
  logic                       ret_ready;
  logic [INDEX_W-1:0]         ret_index   = '0;
  logic [CREDIT_W-1:0]        ret_credits = '0;
  logic [GROUPS_PER_PART-1:0] grp_open    = '1;
  logic                       cfg_req     = 1'b0;
  logic                       cfg_ready;
  logic                       cfg_write   = 1'b0;
  logic [INDEX_W:0]           cfg_addr    = '0;
  logic [3:0]                 cfg_mask    = '0;
  logic [WORD_W-1:0]          cfg_wdata   = '0;
  logic                       cfg_rvalid;
  logic [WORD_W-1:0]          cfg_rdata;
  logic                       sweep_headroom;
  logic                       sweep_credit;
  logic                       sweep_busy;
  logic [PART_CHAINS-1:0]     scan_out;

  esch_part dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .offer_class    (offer_class),
    .take_valid     (take_valid),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (grp_open),
    .cfg_req        (cfg_req),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .sweep_start    (1'b0),
    .sweep_headroom (sweep_headroom),
    .sweep_credit   (sweep_credit),
    .sweep_busy     (sweep_busy),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors   = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit && !finished) begin
      finished = 1;
      $display("too many errors, stopping");
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("INFO  %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic int urand(int range);
    return int'($urandom_range(range - 1, 0));
  endfunction

  // ==========================================================================
  // Leaf model
  // ==========================================================================

  // The model applies every take, return and write when the port accepts
  // it. The leaf's class and its gate (known word, eligible, group open) may
  // lag that, so each leaf keeps the set of classes that it may still hold
  // and the cycles from which only the newest class and gate hold.
  int          deficit      [CONSUMERS];
  int          credits      [CONSUMERS];
  int          weight       [CONSUMERS];
  int          quantum      [CONSUMERS];
  bit          known        [CONSUMERS];
  bit          eligible     [CONSUMERS];
  int          shown        [CONSUMERS];
  logic [15:0] possible     [CONSUMERS];
  longint      settle       [CONSUMERS];
  int          open_ops     [CONSUMERS];
  bit          gate_on      [CONSUMERS];
  bit          gate_wait    [CONSUMERS];
  longint      gate_settle  [CONSUMERS];
  longint      pending_to   [CONSUMERS];
  longint      last_take    [CONSUMERS];
  int          returns_out  [CONSUMERS];
  int          promised     [CONSUMERS];
  bit          cfg_busy     [CONSUMERS];

  logic [GROUPS_PER_PART-1:0] groups_open = '1;
  logic [GROUPS_PER_PART-1:0] groups_want = '1;

  function automatic int class_of(int deficit_value, int credits_value);
    int least;
    if (deficit_value <= 0 || credits_value <= 0) begin
      return 0;
    end
    least = (deficit_value < credits_value) ? deficit_value : credits_value;
    return $clog2(least + 1);
  endfunction

  function automatic int bank_of(int index);
    return index % BANKS;
  endfunction

  function automatic int shown_value(int index);
    return known[index] ? class_of(deficit[index], credits[index]) : 0;
  endfunction

  function automatic bit gate_value(int index);
    return known[index] && eligible[index] && groups_open[index >> SUB_W];
  endfunction

  function automatic void refresh(int index, longint firm_at);
    int value;
    value = shown_value(index);
    if (index == watch) begin
      note($sformatf("consumer %0d deficit %0d credits %0d eligible %0b shows %0d, firm from %0d, %0d open",
                     index, deficit[index], credits[index], eligible[index], value,
                     (firm_at > settle[index]) ? firm_at : settle[index], open_ops[index]));
    end
    if (open_ops[index] == 0 && cycle >= settle[index]) begin
      possible[index] = 16'(1) << shown[index];
    end
    possible[index] |= 16'(1) << value;
    shown[index] = value;
    if (firm_at > settle[index]) begin
      settle[index] = firm_at;
    end
    if (gate_value(index) != gate_on[index]) begin
      gate_on[index] = gate_value(index);
      if (firm_at > gate_settle[index]) begin
        gate_settle[index] = firm_at;
      end
    end
  endfunction

  function automatic logic [WORD_W-1:0] word_of(int index);
    return {16'(quantum[index]), 8'(weight[index]), 16'(credits[index]), 24'(deficit[index])};
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < CONSUMERS; i++) begin
      deficit[i]     = 0;
      credits[i]     = 0;
      weight[i]      = 0;
      quantum[i]     = 0;
      known[i]       = 0;
      eligible[i]    = 0;
      shown[i]       = 0;
      possible[i]    = 16'h0001;
      settle[i]      = 0;
      open_ops[i]    = 0;
      gate_on[i]     = 0;
      gate_wait[i]   = 0;
      gate_settle[i] = 0;
      pending_to[i]  = -1;
      last_take[i]   = -100;
      returns_out[i] = 0;
      promised[i]    = 0;
      cfg_busy[i]    = 0;
    end
  endfunction

  // ==========================================================================
  // Bank model for returns
  // ==========================================================================

  // Returns issue in arrival order at their bank, in cycles that no debit
  // takes. Only the issue cycle matters here, for the offer latency and for
  // the bank block of a return that waits.
  typedef struct {
    int     index;
    int     amount;
    longint accepted;
  } inflight_t;

  inflight_t inflight [$];
  longint    block_until [BANKS];
  bit        may_block   [BANKS];
  bit        may_withhold = 0;
  bit        debit_valid = 0;
  int        debit_bank  = 0;

  // ==========================================================================
  // Port traffic state
  // ==========================================================================

  typedef struct {
    bit                write;
    bit                flags;
    int                index;
    logic [3:0]        mask;
    logic [WORD_W-1:0] wdata;
  } access_t;

  typedef struct {
    int     index;
    int     amount;
    longint due;
  } return_t;

  access_t cfg_todo [$];
  access_t cfg_now;
  bit      cfg_waiting  = 0;
  bit      cfg_presented = 0;
  bit      cfg_quiet    = 0;
  longint  cfg_accepted = 0;
  longint  cfg_block_until [BANKS];
  int      cfg_answers  = 0;

  return_t ret_todo [$];
  return_t ret_now;
  bit      ret_holding  = 0;
  longint  ret_accepted = -1;
  int      ret_count    = 0;

  int      take_mode     = TAKE_NONE;
  int      take_only     = 0;
  int      take_limit    = 0;
  int      take_pct      = 100;
  int      cost_max      = 0;
  bit      take_returns  = 0;
  int      ret_keep_pct  = 100;
  int      ret_delay_min = 2;
  int      ret_delay_max = 12;
  int      take_count    = 0;
  longint  take_cycle    = -1;
  int      take_index    = -1;
  int      rot_count     = 0;
  int      rot_hist [4]  = '{0, 0, 0, 0};
  bit      checking      = 0;
  int      offer_cycles  = 0;

  // ==========================================================================
  // Offer check
  // ==========================================================================

  function automatic logic [15:0] allowed(int index);
    logic [15:0] value;
    if (cycle <= pending_to[index]) begin
      return 16'h0001;
    end
    value = (open_ops[index] == 0 && cycle >= settle[index]) ? (16'(1) << shown[index]) : possible[index];
    if (gate_wait[index] || cycle < gate_settle[index]) begin
      value |= 16'h0001;
    end else if (!gate_on[index]) begin
      value = 16'h0001;
    end
    if (may_block[bank_of(index)]) begin
      value |= 16'h0001;
    end
    return value;
  endfunction

  function automatic int top_bit(logic [15:0] value);
    for (int k = 15; k >= 0; k--) begin
      if (value[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic string class_list(logic [15:0] value);
    string text;
    text = "";
    for (int k = 0; k < 16; k++) begin
      if (value[k]) begin
        text = {text, (text == "") ? "" : ",", (k == 0) ? "none" : $sformatf("%0d", k)};
      end
    end
    return text;
  endfunction

  function automatic int key_of(int index, int rot_low, int rot_high);
    int s;
    int u;
    s = (index ^ rot_low) & (SUBTREES - 1);
    u = ((index ^ rot_high) % ROT_SPAN) >> SUB_W;
    return (s << UPPER_W) | u;
  endfunction

  // The offer of cycle t is formed from stage 1 in t - 2 and stage 2 in
  // t - 1. Each of the two halves of the key may use rot of any of the last
  // four cycles, which leaves the implementation free by a cycle or two.
  function automatic bit key_above(int first, int second);
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (key_of(first, rot_hist[a], rot_hist[b]) > key_of(second, rot_hist[a], rot_hist[b])) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_offer();
    int          offered;
    int          offered_class;
    logic [15:0] permit;

    offered       = -1;
    offered_class = 0;
    if (offer_valid) begin
      offered = int'(offer_index);
      if (offered >= CONSUMERS) begin
        fail($sformatf("offer of %0d, which does not exist", offered));
        return;
      end
      permit = allowed(offered);
      if (offer_class == '0 || !permit[offer_class]) begin
        fail($sformatf("offer of %0d with class %0d, while its leaf can show only class %s",
                       offered, offer_class, class_list(permit)));
        return;
      end
      offered_class = $onehot(permit) ? int'(offer_class) : top_bit(permit);
      offer_cycles++;
    end

    for (int i = 0; i < CONSUMERS; i++) begin
      int rival;
      if (i == offered) begin
        continue;
      end
      permit = allowed(i);
      if (!$onehot(permit) || permit[0]) begin
        continue;
      end
      rival = top_bit(permit);
      if (offered < 0) begin
        if (!may_withhold) begin
          fail($sformatf("no offer while %0d is a candidate of class %0d", i, rival));
        end
        return;
      end
      if (rival > offered_class) begin
        fail($sformatf("offer of %0d with class %0d while %0d is a candidate of class %0d",
                       offered, offer_class, i, rival));
        return;
      end
      if (rival == offered_class && !key_above(offered, i)) begin
        fail($sformatf("offer of %0d ranks below candidate %0d of the same class %0d (rot %0d)",
                       offered, i, rival, rot_hist[0]));
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Tie order model
  // ==========================================================================

  // Stage 1 loads each subtree's entries in cycle t - 2 and stage 2 loads the
  // offer of t in t - 1, and each orders by rot as it stands in its own
  // cycle. For consumers whose classes stay put, that fixes the offer of
  // every cycle, which the model predicts from the offer and take of t - 1.
  int  tie_members [$];
  bit  tie_checking    = 0;
  bit  offer_was_valid = 0;
  int  offer_was       = -1;
  int  tie_checked     = 0;
  int  tie_wrong       = 0;
  int  tie_reached     = 0;

  function automatic int upper_key(int index, int rotation);
    return (class_of(deficit[index], credits[index]) << UPPER_W) | (((index ^ rotation) % ROT_SPAN) >> SUB_W);
  endfunction

  function automatic int full_key(int index, int rotation);
    return (class_of(deficit[index], credits[index]) << INDEX_W) | key_of(index, rotation, rotation);
  endfunction

  function automatic int tie_expect(int stage1_rot, int stage2_rot);
    int winner [SUBTREES];
    int best;
    bit held;

    // subtree winners, from the stage 1 candidates of t - 2 other than the
    // offer of t - 1
    for (int s = 0; s < SUBTREES; s++) begin
      winner[s] = -1;
    end
    foreach (tie_members[k]) begin
      int index;
      int s;
      index = tie_members[k];
      s     = index % SUBTREES;
      if (cycle - last_take[index] <= TAKE_MASK || (offer_was_valid && index == offer_was)) begin
        continue;
      end
      if (winner[s] < 0 || upper_key(index, stage1_rot) > upper_key(winner[s], stage1_rot)) begin
        winner[s] = index;
      end
    end

    // stage 2, with the offer of t - 1 held unless it was taken
    held = offer_was_valid && !debit_valid;
    best = -1;
    for (int s = 0; s < SUBTREES; s++) begin
      if (winner[s] < 0) begin
        continue;
      end
      if (held && full_key(winner[s], stage2_rot) > full_key(offer_was, stage2_rot)) begin
        held = 0;
      end
      if (best < 0 || full_key(winner[s], stage2_rot) > full_key(best, stage2_rot)) begin
        best = winner[s];
      end
    end
    return held ? offer_was : best;
  endfunction

  function automatic void check_tie();
    int    expected;
    int    expected_class;
    string outcome;

    expected = tie_expect(rot_hist[2], rot_hist[1]);
    if (tie_expect(rot_hist[1], rot_hist[1]) != expected) begin
      tie_reached++;
    end
    tie_checked++;
    expected_class = (expected < 0) ? 0 : class_of(deficit[expected], credits[expected]);
    if (expected < 0 ? !offer_valid
                     : (offer_valid && int'(offer_index) == expected && int'(offer_class) == expected_class)) begin
      return;
    end
    tie_wrong++;
    if (tie_wrong <= 8) begin
      outcome = "not taken";
      if (debit_valid) begin
        outcome = "taken";
      end
      fail($sformatf("tie_order: offer valid %0b index %0d class %0d, expected %0d with class %0d (stage 1 by rot %0d, stage 2 by rot %0d, offer %0d %s in the cycle before)",
                     offer_valid, offer_index, offer_class, expected, expected_class,
                     rot_hist[2], rot_hist[1], offer_was_valid ? offer_was : -1, outcome));
    end
  endfunction

  // ==========================================================================
  // Return issue watch
  // ==========================================================================

  // The cycle in which a bank takes a return is not visible at the ports, so
  // each bank's return handshake is probed inside the partition, sampled at
  // the rising edge and matched to the returns accepted at the port.
  localparam int ENTRY_W = $clog2(BANK_DEPTH);

  logic [BANKS-1:0]               bank_issue;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_entry;
  logic [BANKS-1:0][CREDIT_W-1:0] bank_credits;
  logic [BANKS-1:0]               issue_seen = '0;
  logic [BANKS-1:0][ENTRY_W-1:0]  issue_entry;
  logic [BANKS-1:0][CREDIT_W-1:0] issue_credits;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign bank_issue[b]   = dut.g_bank[b].u_bank.ret_issue;
    assign bank_entry[b]   = dut.g_bank[b].u_bank.ret_entry;
    assign bank_credits[b] = dut.g_bank[b].u_bank.ret_credits;
  end

  always @(posedge clk_core) begin
    issue_seen    <= bank_issue;
    issue_entry   <= bank_entry;
    issue_credits <= bank_credits;
  end

  inflight_t watched [$];
  bit        return_watch  = 0;
  int        held_back     = 0;
  longint    held_first    = -1;
  int        wait_longest  = 0;
  int        wait_late     = 0;

  // Called in cycle t for the returns that the banks took in t - 1. Their
  // reads are issued in t, as the pipeline counts it, and the wait runs from
  // the accepting edge to that cycle.
  function automatic void watch_issues();
    for (int b = 0; b < BANKS; b++) begin
      int found;
      int waited;
      if (!issue_seen[b]) begin
        continue;
      end
      found = -1;
      for (int k = 0; k < watched.size(); k++) begin
        if (bank_of(watched[k].index) == b && watched[k].index / BANKS == int'(issue_entry[b])) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("bank %0d takes a return to entry %0d that no accepted return waits for", b, issue_entry[b]));
        continue;
      end
      if (int'(issue_credits[b]) != watched[found].amount) begin
        fail($sformatf("bank %0d takes a return of %0d to %0d, whose oldest accepted return is %0d",
                       b, issue_credits[b], watched[found].index, watched[found].amount));
      end
      waited = int'(cycle - watched[found].accepted);
      if (waited > wait_longest) begin
        wait_longest = waited;
      end
      if (waited > RETURN_WAIT) begin
        wait_late++;
        if (wait_late == 1) begin
          note($sformatf("return of %0d to %0d (bank %0d) accepted at edge %0d issues %0d cycles later",
                         watched[found].amount, watched[found].index, b, watched[found].accepted, waited));
        end
      end
      watched.delete(found);
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void answer_access();
    access_t     access;
    logic [63:0] expected;
    int          index;
    int          level;

    if (!cfg_waiting) begin
      fail("cfg_rvalid without an accepted request");
      return;
    end
    access      = cfg_now;
    index       = access.index;
    cfg_waiting = 0;
    cfg_answers++;
    cfg_busy[index] = 0;
    if (index == watch) begin
      note($sformatf("access to %0d answered, accepted at edge %0d", index, cfg_accepted));
    end
    if (cycle - cfg_accepted >= CONFIG_AGE) begin
      cfg_block_until[bank_of(index)] = cycle + BLOCK_TAIL;
    end
    if (access.write) begin
      open_ops[index]--;
      if (cycle + CONFIG_LATENCY > settle[index]) begin
        settle[index] = cycle + CONFIG_LATENCY;
      end
      if (gate_wait[index]) begin
        gate_wait[index] = 0;
        if (cycle + CONFIG_LATENCY > gate_settle[index]) begin
          gate_settle[index] = cycle + CONFIG_LATENCY;
        end
      end
    end
    // read data, unless a take or return of the consumer was in flight
    if (!known[index] || !cfg_quiet) begin
      return;
    end

    level = class_of(deficit[index], credits[index]);
    if (access.flags) begin
      expected = 64'(eligible[index]) | (64'(level) << 4) | (64'(credits[index] > 0) << 9);
      if (cfg_rdata !== expected) begin
        fail($sformatf("flags of %0d read %h, expected %h", index, cfg_rdata, expected));
      end
    end else begin
      expected = word_of(index);
      if (cfg_rdata !== expected) begin
        fail($sformatf("word of %0d read %h, expected %h", index, cfg_rdata, expected));
      end
    end
  endfunction

  function automatic void step_banks();
    bit busy [BANKS];

    for (int b = 0; b < BANKS; b++) begin
      busy[b] = (debit_valid && debit_bank == b)
             || (cfg_waiting && bank_of(cfg_now.index) == b && cycle - cfg_accepted >= CONFIG_AGE);
    end
    for (int k = 0; k < inflight.size(); k++) begin
      int b;
      int index;
      b = bank_of(inflight[k].index);
      if (busy[b] || inflight[k].accepted > cycle) begin
        busy[b] = 1;
        continue;
      end
      busy[b] = 1;
      index   = inflight[k].index;
      if (index == watch) begin
        note($sformatf("return to %0d issues, accepted at edge %0d", index, inflight[k].accepted));
      end
      open_ops[index]--;
      returns_out[index]--;
      if (cycle + RETURN_LATENCY > settle[index]) begin
        settle[index] = cycle + RETURN_LATENCY;
      end
      if (cycle - inflight[k].accepted >= RETURN_AGE && cycle + BLOCK_TAIL > block_until[b]) begin
        block_until[b] = cycle + BLOCK_TAIL;
      end
      inflight.delete(k);
      k--;
    end

    for (int b = 0; b < BANKS; b++) begin
      may_block[b] = (block_until[b] >= cycle) || (cfg_block_until[b] >= cycle)
                  || (cfg_waiting && bank_of(cfg_now.index) == b && cycle - cfg_accepted >= CONFIG_AGE);
    end
    may_withhold = 0;
    foreach (inflight[k]) begin
      if (cycle - inflight[k].accepted >= RETURN_AGE) begin
        may_block[bank_of(inflight[k].index)] = 1;
      end
      if (cycle - inflight[k].accepted >= RETURN_LATE) begin
        may_withhold = 1;
      end
    end
  endfunction

  function automatic void monitor();
    for (int k = 3; k > 0; k--) begin
      rot_hist[k] = rot_hist[k - 1];
    end
    rot_hist[0] = rot_count;
    debit_valid = take_valid;
    debit_bank  = take_valid ? bank_of(take_index) : 0;
    if (!rst_core_n) begin
      return;
    end
    if (cfg_rvalid) begin
      answer_access();
    end
    step_banks();
    if (trace) begin
      string blocked;
      blocked = "";
      for (int b = 0; b < BANKS; b++) begin
        blocked = {blocked, may_block[b] ? "1" : "0"};
      end
      $display("TRACE %0d offer %0b %0d class %0d ret_ready %0b banks blocked %s returns %0d",
               cycle, offer_valid, offer_index, offer_class, ret_ready, blocked, inflight.size());
    end
    if (checking) begin
      check_offer();
    end
    if (return_watch) begin
      watch_issues();
    end
    if (tie_checking) begin
      check_tie();
    end
    offer_was_valid = offer_valid;
    offer_was       = int'(offer_index);
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  function automatic void push_return(int index, int amount, longint due);
    return_t entry;
    entry.index  = index;
    entry.amount = amount;
    entry.due    = due;
    ret_todo.push_back(entry);
    returns_out[index]++;
    promised[index] += amount;
  endfunction

  function automatic void apply_take(int index, int cost);
    int delay;
    int unissued;
    take_count++;
    rot_count      = (rot_count + 1) % ROT_SPAN;
    take_cycle     = cycle;
    take_index     = index;
    last_take[index]  = cycle;
    pending_to[index] = cycle + TAKE_MASK;
    deficit[index]    = (deficit[index] - cost < -8388608) ? -8388608 : deficit[index] - cost;
    credits[index]    = (credits[index] - cost < -32768) ? -32768 : credits[index] - cost;
    refresh(index, cycle);

    // The debit reaches the bank ahead of returns still queued for it, so the
    // leaf can show the debit without them for a while.
    unissued = 0;
    foreach (inflight[k]) begin
      if (inflight[k].index == index) begin
        unissued += inflight[k].amount;
      end
    end
    foreach (inflight[k]) begin
      if (inflight[k].index == index && known[index]) begin
        possible[index] |= 16'(1) << class_of(deficit[index], credits[index] - unissued);
        unissued -= inflight[k].amount;
      end
    end
    if (take_returns && urand(100) < ret_keep_pct) begin
      delay = ret_delay_min + urand(ret_delay_max - ret_delay_min + 1);
      push_return(index, cost, cycle + delay);
    end
  endfunction

  function automatic void drive_take();
    int  index;
    bit  want;
    int  cost;

    take_valid = 1'b0;
    take_cost  = '0;
    if (!rst_core_n || !offer_valid || int'(offer_index) >= CONSUMERS) begin
      return;
    end
    index = int'(offer_index);
    case (take_mode)
      TAKE_ONE:    want = (index == take_only);
      TAKE_EVERY:  want = 1;
      TAKE_RANDOM: want = (urand(100) < take_pct);
      TAKE_UNTIL:  want = (take_count < take_limit);
      default:     want = 0;
    endcase

    // the top never takes an offer of a closed group
    want = want && groups_open[index >> SUB_W] && !cfg_busy[index];
    if (!want) begin
      return;
    end
    cost       = urand(cost_max + 1);
    take_valid = 1'b1;
    take_cost  = COST_W'(cost);
    apply_take(index, cost);
  endfunction

  function automatic void drive_return();
    int pick;

    if (!ret_holding) begin
      pick = -1;
      foreach (ret_todo[k]) begin
        if (ret_todo[k].due <= cycle && !cfg_busy[ret_todo[k].index]) begin
          if (pick < 0 || ret_todo[k].due < ret_todo[pick].due) begin
            pick = k;
          end
        end
      end
      if (pick >= 0) begin
        ret_now     = ret_todo[pick];
        ret_holding = 1;
        ret_todo.delete(pick);
      end
    end
    ret_valid   = ret_holding;
    ret_index   = INDEX_W'(ret_now.index);
    if (return_watch && ret_holding && !ret_ready) begin
      held_back++;
      if (held_first < 0) begin
        held_first = cycle;
      end
    end
    ret_credits = CREDIT_W'(ret_now.amount);

    // accepted at the coming edge
    if (ret_holding && ret_ready) begin
      inflight_t entry;
      int        index;
      index = ret_now.index;
      credits[index]  = (credits[index] + ret_now.amount > CREDIT_MAX) ? CREDIT_MAX : credits[index] + ret_now.amount;
      promised[index] -= ret_now.amount;
      open_ops[index]++;
      refresh(index, cycle);
      entry.index    = index;
      entry.amount   = ret_now.amount;
      entry.accepted = cycle + 1;
      inflight.push_back(entry);
      if (return_watch) begin
        watched.push_back(entry);
      end
      ret_holding  = 0;
      ret_accepted = cycle + 1;
      if ((cfg_waiting || cfg_presented) && cfg_now.index == index) begin
        cfg_quiet = 0;
      end
      ret_count++;
    end
  endfunction

  function automatic void drive_access();
    access_t access;
    int      index;

    if (!cfg_presented && !cfg_waiting && cfg_todo.size() > 0) begin
      cfg_now       = cfg_todo.pop_front();
      cfg_presented = 1;
    end
    cfg_req   = cfg_presented;
    cfg_write = cfg_now.write;
    cfg_addr  = {cfg_now.flags, INDEX_W'(cfg_now.index)};
    cfg_mask  = cfg_now.mask;
    cfg_wdata = cfg_now.wdata;
    if (!(cfg_presented && cfg_ready)) begin
      return;
    end

    // accepted at the coming edge
    access        = cfg_now;
    index         = access.index;
    cfg_presented = 0;
    cfg_waiting   = 1;
    cfg_accepted  = cycle + 1;
    cfg_quiet     = (cycle - last_take[index] > 10) && !(ret_holding && ret_now.index == index)
                 && open_ops[index] == 0 && cycle >= settle[index];
    foreach (inflight[k]) begin
      if (inflight[k].index == index) begin
        cfg_quiet = 0;
      end
    end
    if (!access.write) begin
      return;
    end
    if (access.flags) begin
      eligible[index] = access.wdata[0];
    end else begin
      if (access.mask[0]) deficit[index] = int'($signed(access.wdata[23:0]));
      if (access.mask[1]) credits[index] = int'($signed(access.wdata[39:24]));
      if (access.mask[2]) weight[index]  = int'(access.wdata[47:40]);
      if (access.mask[3]) quantum[index] = int'(access.wdata[63:48]);
      if (access.mask == 4'b1111) known[index] = 1;
    end
    open_ops[index]++;
    if (gate_value(index) != gate_on[index]) begin
      gate_wait[index] = 1;
    end
    refresh(index, cycle);
  endfunction

  function automatic void drive_groups();
    if (groups_want == groups_open) begin
      return;
    end
    groups_open = groups_want;
    for (int i = 0; i < CONSUMERS; i++) begin
      if (gate_value(i) != gate_on[i]) begin
        gate_on[i]     = gate_value(i);
        gate_settle[i] = cycle + GROUP_LATENCY;
      end
    end
  endfunction

  function automatic void drive();
    if (!rst_core_n) begin
      return;
    end
    drive_groups();
    grp_open = groups_open;
    drive_take();
    drive_return();
    drive_access();
  endfunction

  // Inputs are driven at the falling edge and the outputs of the last rising
  // edge are sampled there, so a take answers the offer of its own cycle.
  initial begin
    forever begin
      @(negedge clk_core);
      monitor();
      drive();
      @(posedge clk_core);
      cycle++;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic core_wait(input longint count);
    repeat (count) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    #(SETTLE_NS);
  endtask

  task automatic start_up();
    model_reset();
    for (int b = 0; b < BANKS; b++) begin
      block_until[b]     = -1;
      cfg_block_until[b] = -1;
    end
    rst_core_n = 1'b0;
    core_wait(8);
    rst_core_n = 1'b1;
    core_wait(2);
    if (!cfg_ready || !ret_ready) begin
      fail($sformatf("cfg_ready %0b ret_ready %0b after reset", cfg_ready, ret_ready));
    end
    checking = 1;
  endtask

  function automatic void push_access(bit write, bit flags, int index, logic [3:0] mask, logic [63:0] wdata);
    access_t access;
    access.write = write;
    access.flags = flags;
    access.index = index;
    access.mask  = mask;
    access.wdata = wdata;
    cfg_todo.push_back(access);
    cfg_busy[index] = 1;
  endfunction

  function automatic logic [63:0] pack_word(int deficit_value, int credits_value, int weight_value, int quantum_value);
    return {16'(quantum_value), 8'(weight_value), 16'(credits_value), 24'(deficit_value)};
  endfunction

  function automatic void write_consumer(int index, int deficit_value, int credits_value);
    push_access(1, 0, index, 4'b1111, pack_word(deficit_value, credits_value, 1, 16));
    push_access(1, 1, index, 4'b0000, 64'd1);
  endfunction

  task automatic access_drain(input int limit);
    int waited;
    waited = 0;
    while ((cfg_todo.size() > 0 || cfg_presented || cfg_waiting) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("configuration accesses still open after %0d cycles", limit));
    end
  endtask

  task automatic return_drain(input int limit);
    int waited;
    waited = 0;
    while ((ret_todo.size() > 0 || ret_holding || inflight.size() > 0) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("returns still open after %0d cycles", limit));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // held offer picks up a class change of its leaf
  task automatic run_held_class();
    int     consumer;
    longint accepted;
    int     waited;
    int     late;

    consumer = 132;
    write_consumer(consumer, 4000000, 20);
    access_drain(100);
    waited = 0;
    while (!(offer_valid && offer_index == INDEX_W'(consumer) && offer_class == 4'd5) && waited < 20) begin
      core_wait(1);
      waited++;
    end
    if (waited >= 20) begin
      fail($sformatf("no offer of %0d with class 5 within 20 cycles of its flags write", consumer));
    end
    core_wait(20);

    push_return(consumer, 30000, cycle + 1);
    while (ret_accepted < 0) begin
      core_wait(1);
    end
    accepted = ret_accepted;
    note($sformatf("return of 30000 to %0d accepted at edge %0d", consumer, accepted));

    late = 0;
    while (cycle < accepted + RETURN_LATENCY + 60) begin
      core_wait(1);
      if (cycle < accepted + RETURN_LATENCY) begin
        if (offer_valid && offer_index == INDEX_W'(consumer) && offer_class == CLASS_W'(expect_class) && late == 0) begin
          note($sformatf("offer shows class %0d %0d cycles after the return", expect_class, cycle - accepted));
          late = 1;
        end
        continue;
      end
      if (!(offer_valid && offer_index == INDEX_W'(consumer) && offer_class == CLASS_W'(expect_class))) begin
        fail($sformatf("held_class: offer valid %0b index %0d class %0d %0d cycles after the return, expected %0d with class %0d from %0d cycles on",
                       offer_valid, offer_index, offer_class, cycle - accepted, consumer, expect_class, RETURN_LATENCY));
        if (errors >= 4) begin
          break;
        end
      end
    end
  endtask

  // displaced offer back after each take
  task automatic run_held_displaced();
    int     held;
    int     taken;
    int     lower;
    int     expected_takes;
    int     seen_takes;
    longint limit;

    held  = 10;
    taken = 109;
    lower = 183;

    // B is taken while its key is above A's at the rot of the take
    expected_takes = 0;
    while (key_of(taken, expected_takes, expected_takes) > key_of(held, expected_takes, expected_takes)) begin
      expected_takes++;
    end
    note($sformatf("%0d is taken %0d times before %0d ranks above it", taken, expected_takes, held));

    push_access(1, 0, held,  4'b1111, pack_word(4000000, 30000, 1, 16));
    push_access(1, 0, taken, 4'b1111, pack_word(4000000, 30000, 1, 16));
    push_access(1, 0, lower, 4'b1111, pack_word(4000000, 12000, 1, 16));
    push_access(1, 1, held,  4'b0000, 64'd1);
    push_access(1, 1, lower, 4'b0000, 64'd1);
    access_drain(100);
    core_wait(10);
    if (!(offer_valid && offer_index == INDEX_W'(held) && offer_class == 4'd15)) begin
      fail($sformatf("offer valid %0b index %0d class %0d before %0d is eligible, expected %0d with class 15",
                     offer_valid, offer_index, offer_class, taken, held));
    end

    take_mode = TAKE_ONE;
    take_only = taken;
    cost_max  = 100;
    push_access(1, 1, taken, 4'b0000, 64'd1);
    access_drain(100);

    seen_takes = 0;
    limit      = cycle + 200;
    while (cycle < limit) begin
      core_wait(1);
      if (take_count > seen_takes && take_cycle == cycle - 1) begin
        seen_takes = take_count;
        if (!(offer_valid && offer_index == INDEX_W'(held) && offer_class == 4'd15)) begin
          fail($sformatf("held_displaced: offer valid %0b index %0d class %0d after take %0d of %0d, expected %0d with class 15",
                         offer_valid, offer_index, offer_class, seen_takes, taken, held));
        end
      end
    end
    if (take_count != expected_takes) begin
      fail($sformatf("held_displaced: %0d taken %0d times, expected %0d", taken, take_count, expected_takes));
    end
    if (!(offer_valid && offer_index == INDEX_W'(held) && offer_class == 4'd15)) begin
      fail($sformatf("held_displaced: final offer valid %0b index %0d class %0d, expected %0d held with class 15",
                     offer_valid, offer_index, offer_class, held));
    end
    take_mode = TAKE_NONE;
  endtask

  // Seven candidates sustain a take in every cycle. Each take's cost comes
  // back 2 to 12 cycles later.
  task automatic full_rate_window(string run, string label, int members [$]);
    int     gaps;
    int     takes_before;
    longint start;

    foreach (members[k]) begin
      write_consumer(members[k], 8000000, 30000);
    end
    access_drain(200);
    core_wait(4);

    take_mode     = TAKE_EVERY;
    cost_max      = COST_MAX;
    take_returns  = 1;
    ret_keep_pct  = 100;
    ret_delay_min = 2;
    ret_delay_max = 12;
    takes_before  = take_count;
    gaps          = 0;
    start         = cycle;
    while (cycle < start + subtree_cycles) begin
      if (!offer_valid) begin
        gaps++;
        if (gaps <= 3) begin
          fail($sformatf("%s: no offer %0d cycles after the first take of %s",
                         run, cycle - start, label));
        end
      end
      core_wait(1);
    end
    take_mode = TAKE_NONE;
    note($sformatf("%s: %0d takes in %0d cycles, %0d cycles without an offer",
                   label, take_count - takes_before, subtree_cycles, gaps));
    if (gaps > 0) begin
      fail($sformatf("%s: %s offered in %0d of %0d cycles",
                     run, label, subtree_cycles - gaps, subtree_cycles));
    end

    foreach (members[k]) begin
      push_access(1, 1, members[k], 4'b0000, 64'd0);
    end
    return_drain(200);
    access_drain(200);
    take_returns = 0;
    core_wait(10);
  endtask

  // seven candidates of one subtree
  task automatic run_one_subtree();
    int subtrees [4] = '{0, 6, 11, 15};
    int members [$];

    foreach (subtrees[n]) begin
      members.delete();
      for (int k = 0; k < 7; k++) begin
        members.push_back(subtrees[n] + 16 * k);
      end
      full_rate_window("one_subtree", $sformatf("subtree %0d", subtrees[n]), members);
    end
  endtask

  // six candidates of one subtree, two on each bank, and one of another
  task automatic run_six_and_one();
    int subtrees [4] = '{0, 6, 11, 15};
    int members [$];
    int other;

    foreach (subtrees[n]) begin
      members.delete();
      for (int k = 0; k < 6; k++) begin
        members.push_back(subtrees[n] + 16 * k);
      end
      other = (subtrees[n] + 5) % SUBTREES + 16 * (n + 2);
      members.push_back(other);
      full_rate_window("six_and_one", $sformatf("subtree %0d with %0d", subtrees[n], other), members);
    end
  endtask

  // random takes, returns, configuration accesses and group changes
  function automatic int random_deficit();
    case (urand(4))
      0:       return 1 + urand(40000);
      1:       return -100 + urand(2000);
      default: return 100000 + urand(8000000);
    endcase
  endfunction

  function automatic int random_credits();
    case (urand(4))
      0:       return -50 + urand(300);
      1:       return 1 + urand(4000);
      default: return 8000 + urand(16000);
    endcase
  endfunction

  function automatic void random_access();
    int index;
    int kind;

    index = urand(CONSUMERS);
    if (cfg_busy[index] || returns_out[index] > 0 || cycle - last_take[index] <= 10) begin
      return;
    end
    kind = urand(10);
    if (!known[index]) begin
      push_access(1, 0, index, 4'b1111, pack_word(random_deficit(), random_credits(), urand(256), urand(65536)));
    end else if (kind < 3) begin
      push_access(1, 0, index, 4'b1111, pack_word(random_deficit(), random_credits(), urand(256), urand(65536)));
    end else if (kind < 5) begin
      push_access(1, 0, index, 4'(1 + urand(15)), pack_word(random_deficit(), random_credits(), urand(256), urand(65536)));
    end else if (kind < 7) begin
      push_access(1, 1, index, 4'b0000, 64'(urand(4) != 0));
    end else if (kind < 9) begin
      push_access(0, 0, index, 4'b0000, '0);
    end else begin
      push_access(0, 1, index, 4'b0000, '0);
    end
  endfunction

  function automatic void random_return();
    int index;
    int amount;

    index  = urand(CONSUMERS);
    amount = urand(4000);
    if (cfg_busy[index]) begin
      return;
    end
    if (known[index] && credits[index] + promised[index] + amount > CREDIT_MAX - 2 * COST_MAX) begin
      return;
    end
    push_return(index, amount, cycle + 1);
  endfunction

  task automatic run_offer_random();
    longint reopen [GROUPS_PER_PART];
    int     picked;
    int     index;

    for (int g = 0; g < GROUPS_PER_PART; g++) begin
      reopen[g] = -1;
    end

    // a few dozen consumers across every subtree and bank
    picked = 0;
    while (picked < 48) begin
      index = urand(CONSUMERS);
      if (cfg_busy[index] || known[index]) begin
        continue;
      end
      push_access(1, 0, index, 4'b1111, pack_word(random_deficit(), random_credits(), urand(256), urand(65536)));
      push_access(1, 1, index, 4'b0000, 64'(urand(8) != 0));
      picked++;
    end
    access_drain(2000);

    take_mode     = TAKE_RANDOM;
    take_pct      = 60;
    cost_max      = COST_MAX;
    take_returns  = 1;
    ret_keep_pct  = 90;
    ret_delay_min = 2;
    ret_delay_max = 40;
    for (int n = 0; n < random_cycles; n++) begin
      if (urand(100) < 10) begin
        random_return();
      end
      if (cfg_todo.size() == 0 && urand(100) < 5) begin
        random_access();
      end
      for (int g = 0; g < GROUPS_PER_PART; g++) begin
        if (!groups_want[g] && cycle >= reopen[g]) begin
          groups_want[g] = 1'b1;
        end
      end
      if (urand(1000) < 6) begin
        int group;
        group = urand(GROUPS_PER_PART);
        groups_want[group] = 1'b0;
        reopen[group]      = cycle + 5 + urand(60);
      end
      core_wait(1);
    end
    take_mode   = TAKE_NONE;
    groups_want = '1;
    access_drain(200);
    return_drain(400);
    core_wait(20);
    note($sformatf("%0d takes, %0d returns, %0d configuration accesses, offers in %0d cycles",
                   take_count, ret_count, cfg_answers, offer_cycles));
  endtask

  // ==========================================================================
  // Runs: tie order
  // ==========================================================================

  // Takes cost nothing here, so every class stays as written. Credits of 12
  // and 24 give classes 4 and 5.
  task automatic tie_start(int members [$], int levels [$]);
    foreach (members[k]) begin
      write_consumer(members[k], 4000000, levels[k]);
    end
    access_drain(2000);
    core_wait(10);
    cost_max     = 0;
    take_returns = 0;
    tie_members  = members;
    tie_checking = 1;
  endtask

  task automatic tie_stop();
    take_mode    = TAKE_NONE;
    tie_checking = 0;
    foreach (tie_members[k]) begin
      push_access(1, 1, tie_members[k], 4'b0000, 64'd0);
    end
    access_drain(2000);
    core_wait(10);
  endtask

  // Four consumers of subtree 13 and nine of subtrees 0 to 2, all of class
  // 4. Takes run until one at rot {11, 15} moves rot's upper bits to 12,
  // and the cycle after it has no take. Subtree 13 then leads stage 2, and
  // its winner must be its first by the rot with which its entries were
  // loaded.
  task automatic tie_case();
    int     uppers [4];
    int     members [$];
    int     levels [$];
    int     expected;
    int     rot_before;
    int     rot_top;
    longint taken_at;
    longint limit;
    bit     reached;

    if (CONSUMERS / SUBTREES > 15) begin
      uppers = '{9, 11, 12, 15};
    end else begin
      uppers = '{3, 4, 5, 6};
    end
    foreach (uppers[k]) begin
      members.push_back(uppers[k] * SUBTREES + 13);
    end
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 3; k++) begin
        members.push_back(s + SUBTREES * k);
      end
    end
    foreach (members[k]) begin
      levels.push_back(12);
    end
    tie_start(members, levels);

    rot_before = (11 << SUB_W) | 15;
    take_limit = take_count + (rot_before - rot_count + ROT_SPAN) % ROT_SPAN + 1;
    take_mode  = TAKE_UNTIL;
    limit      = cycle + 2000;
    while (take_count < take_limit && cycle < limit) begin
      core_wait(1);
    end
    taken_at = take_cycle;
    while (cycle < taken_at + 2) begin
      core_wait(1);
    end

    reached = (take_count == take_limit) && (take_index % SUBTREES != 13);
    expected = members[0];
    for (int k = 0; k < 4; k++) begin
      reached = reached && (taken_at - last_take[members[k]] > TAKE_MASK);
      if (upper_key(members[k], rot_before) > upper_key(expected, rot_before)) begin
        expected = members[k];
      end
    end
    rot_top = INDEX_W - 1;
    if (!reached) begin
      fail($sformatf("tie_order: no take at rot %0d with %0d, %0d, %0d and %0d as candidates",
                     rot_before, members[0], members[1], members[2], members[3]));
    end else if (!(offer_valid && int'(offer_index) == expected && offer_class == 4'd4)) begin
      fail($sformatf("tie_order: offer valid %0b index %0d class %0d two cycles after the take that moved rot[%0d:4] from 11 to 12, expected %0d with class 4, first of subtree 13 by rot[%0d:4] = 11",
                     offer_valid, offer_index, offer_class, rot_top, expected, rot_top));
    end else begin
      note($sformatf("tie_order: offer of %0d two cycles after the take that moved rot[%0d:4] from 11 to 12",
                     expected, rot_top));
    end
    tie_stop();
  endtask

  // A few subtrees of equal classes, with random takes
  task automatic tie_round();
    int spread [$];
    int uppers [$];
    int members [$];
    int levels [$];
    int rates [5] = '{35, 55, 75, 90, 100};
    int subtrees;
    int depth;

    for (int s = 0; s < SUBTREES; s++) begin
      spread.push_back(s);
    end
    spread.shuffle();
    subtrees = 3 + urand(3);
    for (int n = 0; n < subtrees; n++) begin
      uppers.delete();
      for (int u = 0; u < CONSUMERS / SUBTREES; u++) begin
        uppers.push_back(u);
      end
      uppers.shuffle();
      depth = 2 + urand(7);
      for (int k = 0; k < depth; k++) begin
        members.push_back(uppers[k] * SUBTREES + spread[n]);
        levels.push_back((urand(10) == 0) ? 24 : 12);
      end
    end
    tie_start(members, levels);

    take_mode = TAKE_RANDOM;
    take_pct  = rates[urand(5)];
    note($sformatf("tie_order: %0d consumers in %0d subtrees, takes in %0d%% of the offers",
                   members.size(), subtrees, take_pct));
    core_wait(tie_cycles);
    tie_stop();
  endtask

  task automatic run_tie_order();
    tie_case();
    for (int n = 0; n < tie_rounds; n++) begin
      tie_round();
    end
    note($sformatf("tie_order: %0d offers checked, %0d out of order, %0d where the rot of stage 1 decides",
                   tie_checked, tie_wrong, tie_reached));
    if (tie_wrong > 0) begin
      fail($sformatf("tie_order: %0d of %0d offers out of order", tie_wrong, tie_checked));
    end
    if (tie_reached == 0) begin
      fail("tie_order: no offer in which the rot of stage 1 decides, so the order was not tested");
    end
  endtask

  // ==========================================================================
  // Runs: return wait at the full rate
  // ==========================================================================

  function automatic string bank_mix(int members [$]);
    int    count [BANKS];
    string text;
    foreach (count[b]) begin
      count[b] = 0;
    end
    foreach (members[k]) begin
      count[bank_of(members[k])]++;
    end
    text = "";
    foreach (count[b]) begin
      text = {text, (b == 0) ? "" : "/", $sformatf("%0d", count[b])};
    end
    return text;
  endfunction

  // 24 consumers, 12 of them on one bank when heavy, else at most 11 on any
  function automatic void random_set(ref int members [$], input bit heavy);
    int count [BANKS];
    int heavy_bank;
    int index;
    bit used [CONSUMERS];

    members.delete();
    foreach (count[b]) begin
      count[b] = 0;
    end
    foreach (used[i]) begin
      used[i] = 0;
    end
    heavy_bank = urand(BANKS);
    while (heavy && count[heavy_bank] < 12) begin
      index = heavy_bank + BANKS * urand(CONSUMERS / BANKS);
      if (!used[index]) begin
        used[index] = 1;
        count[heavy_bank]++;
        members.push_back(index);
      end
    end
    while (members.size() < 24) begin
      index = urand(CONSUMERS);
      if (used[index] || (heavy && bank_of(index) == heavy_bank) || count[bank_of(index)] >= 11) begin
        continue;
      end
      used[index] = 1;
      count[bank_of(index)]++;
      members.push_back(index);
    end
  endfunction

  // A take in every cycle with an offer, each cost returned 2 to 12 cycles
  // later. Every offer must be taken, no return held at the port, and every
  // return taken by its bank within RETURN_WAIT cycles of its accepting edge.
  task automatic return_window(string label, int members [$]);
    int     takes_before;
    int     returns_before;
    int     takes;
    int     waited;
    longint start;

    foreach (members[k]) begin
      write_consumer(members[k], 8388607 - urand(400000), 16000 + urand(8001));
    end
    access_drain(2000);
    core_wait(10);

    watched.delete();
    held_back     = 0;
    held_first    = -1;
    wait_longest  = 0;
    wait_late     = 0;
    return_watch  = 1;
    take_mode     = TAKE_EVERY;
    cost_max      = COST_MAX;
    take_returns  = 1;
    ret_keep_pct  = 100;
    ret_delay_min = 2;
    ret_delay_max = 12;
    takes_before   = take_count;
    returns_before = ret_count;
    start          = cycle;
    while (cycle < start + set_cycles) begin
      core_wait(1);
    end
    take_mode = TAKE_NONE;
    takes     = take_count - takes_before;

    return_drain(400);
    waited = 0;
    while (watched.size() > 0 && waited < 200) begin
      core_wait(1);
      waited++;
    end
    take_returns = 0;
    return_watch = 0;
    note($sformatf("return_wait: %s on the banks: %0d takes in %0d cycles, %0d returns, %0d cycles with a return held at the port, longest wait %0d cycles, %0d over %0d",
                   label, takes, set_cycles, ret_count - returns_before, held_back, wait_longest, wait_late, RETURN_WAIT));
    if (takes != set_cycles) begin
      fail($sformatf("return_wait: %s on the banks: %0d takes in %0d cycles", label, takes, set_cycles));
    end
    if (held_back > 0) begin
      fail($sformatf("return_wait: %s on the banks: ret_ready held a return back in %0d cycles, first in cycle %0d",
                     label, held_back, held_first));
    end
    if (wait_late > 0) begin
      fail($sformatf("return_wait: %s on the banks: %0d returns issued more than %0d cycles after their accepting edge, the longest after %0d",
                     label, wait_late, RETURN_WAIT, wait_longest));
    end
    if (watched.size() > 0) begin
      fail($sformatf("return_wait: %s on the banks: %0d returns never issued, the first to %0d accepted at edge %0d",
                     label, watched.size(), watched[0].index, watched[0].accepted));
    end

    foreach (members[k]) begin
      push_access(1, 1, members[k], 4'b0000, 64'd0);
    end
    access_drain(2000);
    core_wait(10);
  endtask

  task automatic run_return_wait();
    int given [2][24] = '{
      '{164, 101, 70, 158, 149, 180, 35, 171, 18, 125, 130, 121,
        156, 179, 23, 14, 32, 15, 45, 127, 144, 52, 116, 82},
      '{108, 154, 5, 52, 58, 162, 183, 41, 107, 72, 56, 119,
        42, 126, 166, 71, 77, 157, 92, 60, 109, 131, 116, 95}
    };
    int members [$];

    foreach (given[n]) begin
      members.delete();
      foreach (given[n][k]) begin
        members.push_back(given[n][k]);
      end
      return_window(bank_mix(members), members);
    end
    for (int n = 0; n < random_sets; n++) begin
      random_set(members, 0);
      return_window(bank_mix(members), members);
      random_set(members, 1);
      return_window(bank_mix(members), members);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    longint limit_ns;
    #0.01;
    void'($urandom(seed));
    case (test_name)
      "offer_random": limit_ns = longint'((random_cycles + 20000) * CORE_PERIOD_NS);
      "one_subtree",
      "six_and_one":  limit_ns = longint'((4 * subtree_cycles + 10000) * CORE_PERIOD_NS);
      "tie_order":    limit_ns = longint'(((tie_rounds + 1) * (tie_cycles + 2000) + 5000) * CORE_PERIOD_NS);
      "return_wait":  limit_ns = longint'(((2 * random_sets + 2) * (set_cycles + 2000) + 5000) * CORE_PERIOD_NS);
      default:        limit_ns = 20000;
    endcase
    fork
      begin
        #(limit_ns * 1.0ns);
        fail($sformatf("watchdog: run %s still busy after %0d ns", test_name, limit_ns));
        finish_bench();
      end
    join_none

    start_up();
    note($sformatf("run %s, %0d consumers, %0d banks, seed %0d", test_name, CONSUMERS, BANKS, seed));
    case (test_name)
      "held_class":     run_held_class();
      "held_displaced": run_held_displaced();
      "one_subtree":    run_one_subtree();
      "six_and_one":    run_six_and_one();
      "offer_random":   run_offer_random();
      "tie_order":      run_tie_order();
      "return_wait":    run_return_wait();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d takes, %0d returns, %0d configuration accesses", take_count, ret_count, cfg_answers));
    finish_bench();
  end

endmodule
