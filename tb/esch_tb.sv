// ============================================================================
// esch_tb.sv : self-checking testbench of esch_top
// ============================================================================

module esch_tb;

  import esch_pkg::*;
  import esch_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 1.0;
  localparam real SETTLE_NS        = 0.05;
  localparam real APB_DRIVE_NS     = 1.0;

  localparam int  OPEN_WINDOW      = 10;
  localparam int  GRACE_CYCLES     = 10;
  localparam int  CREDIT_GUARD     = 28000;
  localparam int  REG_BOUND_APB    = 40;

  // test_mode changes only on an idle block: quiet core cycles before and
  // after a change, and core cycles after a sweep start
  localparam int  TEST_MODE_QUIET  = 16;
  localparam int  TEST_MODE_SETTLE = 4;
  localparam int  SWEEP_SPAN       = 400;

  // core cycles of a clock gate window
  localparam int  GATE_WINDOW      = 16;

  // grants that one consumer access costs when every grant goes to its bank
  localparam int  ACCESS_GRANTS    = 4;

  // Core cycles after which a candidate must be seen in the offers: a grant
  // comes back at c7 of the debit pipeline, and a return passes the router,
  // waits at its bank, 7 cycles at most when it arrives at the head of its
  // queue, and then takes the bank pipeline, the tree and the pick, about 20
  // cycles in all. Twice that is allowed.
  localparam int  ORDER_REOFFER    = 9;
  localparam int  ORDER_RETURN     = 40;

  // ladder rounds of one pass, one per upper number of each partition
  localparam int  LADDER_ROUNDS    = PARTS * CONSUMERS / SUBTREES;

  // rounds of one leaf in each partition, so that the partitions' classes meet
  localparam int  CROSS_ROUNDS     = 24;

  // random sets of each kind in the full-rate set run
  localparam int  RATE_SETS        = 4;

  // APB reset times per clock pair in the one-cycle APB reset run
  localparam int  RESET_STEPS      = 260;

  // clk_apb cycles from the completion that starts a sweep to the first
  // write that meets it, set so that six shifts straddle both passes of
  // entry 14
  localparam int  WRITE_EDGE       = 5;

  real   core_period_ns;
  real   apb_period_ns;
  string test_name;
  int    seed;
  bit    trace;
  int    error_limit;
  longint test_mode_at;
  bit    gate_watch;

  initial begin
    core_period_ns = 1.25;
    apb_period_ns  = 5.0;
    test_name      = "smoke";
    seed           = 1;
    error_limit    = 20;
    test_mode_at   = -1;
    gate_watch     = $test$plusargs("gate_watch");
    trace          = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("test_mode_at=%d", test_mode_at));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_apb    = 1'b0;

  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_apb_n    = 1'b0;

  // holds clk_fabric low while the bus has nothing to carry
  bit   fabric_hold  = 0;

  // phases chosen so that no two clocks share an edge early on
  initial begin
    #0.31;
    forever begin
      last_rise = $realtime;
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #0.17;
    forever begin
      while (fabric_hold) begin
        #(FABRIC_PERIOD_NS);
      end
      last_rise = $realtime;
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #1.13;
    forever begin
      last_rise = $realtime;
      clk_apb = 1'b1;
      #(apb_period_ns / 2.0);
      clk_apb = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  longint core_cycle   = 0;
  longint fabric_cycle = 0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         ev_valid     = 1'b0;
  logic         ev_ready;
  logic [127:0] ev_data      = '0;
  logic         cpl_valid    = 1'b0;
  logic         cpl_ready;
  logic [CONSUMER_W-1:0] cpl_consumer = '0;
  logic [15:0]  cpl_credits  = '0;
  logic         gnt_valid;
  logic         gnt_ready    = 1'b0;
  logic [127:0] gnt_event;
  logic [CONSUMER_W-1:0] gnt_consumer;
  logic [575:0] bus_in       = '0;
  logic [575:0] bus_out;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [15:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         test_mode    = 1'b0;

  esch_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_apb_n    (rst_apb_n),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_consumer (cpl_consumer),
    .cpl_credits  (cpl_credits),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .gnt_event    (gnt_event),
    .gnt_consumer (gnt_consumer),
    .bus_in       (bus_in),
    .bus_out      (bus_out),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Model and scoreboard
  // ==========================================================================

  esch_state  model  = new();
  event_queue events = new();
  int         errors = 0;
  bit         finished = 0;

  longint last_grant    [CONSUMER_SPAN];
  int     last_cost     [CONSUMER_SPAN];
  bit     grant_prompt  [CONSUMER_SPAN];
  int     phase_grants  [CONSUMER_SPAN];
  longint phase_service [CONSUMER_SPAN];

  // candidates whose classes must be served in order
  int     ladder [$];
  bit     ladder_watch  = 0;
  int     ladder_part   = 0;
  longint ladder_edge   = -100;

  // rotations still possible for the partition of a tie round
  bit     tie_watch     = 0;
  int     tie_part      = 0;
  bit     tie_rots      [INDEX_SPAN];
  longint tie_edge      = -100;

  // candidates whose classes must be served in order while traffic runs
  int     order_members [$];
  bit     order_watch   = 0;
  longint stand_from    [CONSUMER_SPAN];
  bit     order_seen    [CONSUMER_SPAN];
  longint order_faults  = 0;

  initial begin
    for (int c = 0; c < CONSUMER_SPAN; c++) begin
      stand_from[c]    = 0;
      order_seen[c]    = 0;
      last_grant[c]    = -100;
      last_cost[c]     = 0;
      grant_prompt[c]  = 0;
      phase_grants[c]  = 0;
      phase_service[c] = 0;
    end
  end

  // ==========================================================================
  // Core domain stimulus
  // ==========================================================================

  typedef enum int {COST_RANDOM, COST_FIXED, COST_RANGE, COST_ZERO, COST_VIRUS} cost_mode_t;

  typedef struct {
    int     consumer;
    int     amount;
    longint ready;
    bit     exact;
  } completion_t;

  typedef struct {
    int     consumer;
    longint deficit;
    longint credits;
    int     weight;
    int     quantum;
    bit     eligible;
  } setup_t;

  // events
  bit           ev_enable     = 0;
  int           ev_valid_pct  = 100;
  longint       ev_budget     = -1;
  cost_mode_t   cost_mode     = COST_RANDOM;
  int           cost_fixed    = 0;
  int           cost_low      = 0;
  int           cost_high     = 4095;
  bit           virus_toggle  = 0;
  bit           ev_drop       = 0;
  logic [127:0] ev_inject [$];

  // completions
  bit           cpl_enable    = 0;
  bit           cpl_returns   = 0;
  int           cpl_valid_pct = 100;
  int           cpl_delay_min = 0;
  int           cpl_delay_max = 0;
  bit           cpl_drop      = 0;
  completion_t  cpl_queue [$];
  int           filler [$];
  int           filler_amount = 0;

  // grants and reset; grants are taken only once the reset has acted
  bit           armed           = 0;
  int           gnt_ready_pct   = 100;
  longint       core_reset_from = -1;
  longint       core_reset_to   = -1;

  // ==========================================================================
  // Core domain monitor state
  // ==========================================================================

  logic [15:0]  core_rst_hist   = '1;
  bit           ev_fire         = 0;
  bit           cpl_fire        = 0;
  longint       last_cpl_edge   = -1;
  bit           grant_delayed   = 0;

  bit           window_open     = 0;
  longint       window_cycles   = 0;
  longint       window_grants   = 0;
  longint       window_cpls     = 0;
  int           cpl_stall_run   = 0;
  int           cpl_stall_max   = 0;
  longint       last_grant_edge = 0;
  longint       grant_gap_max   = 0;
  bit           gap_watch       = 0;

  logic         test_mode_seen  = 1'b0;
  longint       test_mode_edge  = -1000;
  longint       last_busy_edge  = -1000;
  longint       last_sweep_edge = -1000;
  longint       sweeps_seen     = 0;
  longint       gate_mark [$];

  // ==========================================================================
  // Packet bus state
  // ==========================================================================

  typedef enum int {BUS_IDLE, BUS_FLITS, BUS_TOGGLE} bus_mode_t;

  bus_mode_t    bus_mode          = BUS_FLITS;
  longint       fabric_reset_from = -1;
  longint       fabric_reset_to   = -1;
  longint       bus_zero_from     = -1;
  longint       bus_zero_to       = -1;
  longint       bus_mark_at       = -1;
  logic [575:0] bus_mark_word     = '0;
  bit           bus_toggle        = 0;

  logic [63:0]  in_side [16];
  logic [511:0] in_data [16];
  logic [15:0]  fabric_rst_hist   = '1;
  logic [511:0] data_model        = '0;
  bit           data_known        = 0;
  longint       bus_checks        = 0;
  longint       bus_flits         = 0;

  // ==========================================================================
  // APB state
  // ==========================================================================

  logic [15:0]  apb_rst_hist   = '1;
  realtime      apb_free_at    = -1.0;
  bit           apb_abort      = 0;
  bit           apb_in_access  = 0;
  int           ind_cycles_max = 0;
  int           ind_count      = 0;

  // rst_core_n falls core_fall_delay after each core_fall event
  realtime      core_fall_delay = 0.0;
  event         core_fall;

  // rst_apb_n falls apb_fall_delay after each apb_fall event, for one period
  realtime      apb_fall_delay  = 0.0;
  event         apb_fall;

  // APB-side copies of the indirect registers, to skip repeated writes
  logic [31:0]  shadow_addr    = '0;
  logic [31:0]  shadow_lo      = '0;
  logic [31:0]  shadow_hi      = '0;
  bit           shadow_ok      = 0;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  class esch_bench;

    // ------------------------------------------------------------------------
    // Input drive values
    // ------------------------------------------------------------------------

    // These fields shadow the DUT's input ports and are copied to them by the
    // module-level drive processes. The ports are never written from a class
    // method, because Verilator does not re-evaluate the design's combinational
    // logic after such a write, and the flops would then see stale handshakes.
    logic                  rst_core_n   = 1'b0;
    logic                  rst_fabric_n = 1'b0;
    logic                  rst_apb_n    = 1'b0;
    logic                  ev_valid     = 1'b0;
    logic [127:0]          ev_data      = '0;
    logic                  cpl_valid    = 1'b0;
    logic [CONSUMER_W-1:0] cpl_consumer = '0;
    logic [15:0]           cpl_credits  = '0;
    logic                  gnt_ready    = 1'b0;
    logic [575:0]          bus_in       = '0;
    logic                  apb_psel     = 1'b0;
    logic                  apb_penable  = 1'b0;
    logic                  apb_pwrite   = 1'b0;
    logic [15:0]           apb_paddr    = '0;
    logic [31:0]           apb_pwdata   = '0;
    logic                  test_mode    = 1'b0;

    function automatic void fail(string message);
      errors++;
      $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, core_cycle, message);
      if (errors >= error_limit && !finished) begin
        finished = 1;
        $display("too many errors, stopping");
        $display("FIGURE cycles %0d", core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("INFO  %0.1f ns core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    function automatic int urand(int range);
      return int'($urandom_range(range - 1, 0));
    endfunction

    task automatic finish_bench();
      if (finished) begin
        return;
      end
      finished = 1;
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

    function automatic void clear_phase();
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        phase_grants[c]  = 0;
        phase_service[c] = 0;
      end
    endfunction

    function automatic bit core_quiet_expected();
      return (core_rst_hist[3:0] == 4'b0000) || (core_rst_hist[6:3] == 4'b0000);
    endfunction

    function automatic void push_return(int consumer, int amount);
      completion_t entry;
      entry.consumer = consumer;
      entry.amount   = amount;
      entry.ready    = core_cycle + cpl_delay_min + urand(cpl_delay_max - cpl_delay_min + 1);
      entry.exact    = 0;
      cpl_queue.push_back(entry);
    endfunction

    function automatic void push_completion(int consumer, int amount);
      completion_t entry;
      entry.consumer = consumer;
      entry.amount   = amount;
      entry.ready    = 0;
      entry.exact    = 1;
      cpl_queue.push_back(entry);
    endfunction

    // Among the candidates of the highest class in the tie round's partition,
    // the offer is the one with the largest {index[3:0], index[7:4]} after
    // XOR with rot, which moves on by one with each take of the partition.
    // The upper bits can be ranked by another rotation than the subtree bits.
    // A consumer granted less than REOFFER_CYCLES cycles before is still
    // pending and no candidate. The rotations that would give this grant are
    // kept, moved on by one.
    function automatic int tie_winner(int rotation, int upper_rotation, longint edge_index);
      int best;
      int best_key;
      int top_class;
      int consumer;
      int key;

      top_class = 0;
      for (int index = 0; index < CONSUMERS; index++) begin
        consumer = tie_part * INDEX_SPAN + index;
        if (edge_index - last_grant[consumer] >= REOFFER_CYCLES && model.consumer_class(consumer) > top_class) begin
          top_class = model.consumer_class(consumer);
        end
      end
      best     = -1;
      best_key = -1;
      for (int index = 0; index < CONSUMERS; index++) begin
        consumer = tie_part * INDEX_SPAN + index;
        if (edge_index - last_grant[consumer] >= REOFFER_CYCLES && model.consumer_class(consumer) == top_class) begin
          key = (((index ^ rotation) % SUBTREES) << (INDEX_W - $clog2(SUBTREES)))
              | ((index ^ upper_rotation) / SUBTREES);
          if (key > best_key) begin
            best     = index;
            best_key = key;
          end
        end
      end
      return best;
    endfunction

    // In the cycle after a take, both stages still order by the rotation from
    // before that take. The tie rounds never take one partition twice in a
    // row, so such a pair fails rather than being followed. The subtree
    // entries that a take loads are ranked by the rotation before it, so a
    // take two cycles later may still rank the upper bits by that rotation.
    function automatic void check_tie(int consumer, longint edge_index);
      bit next [INDEX_SPAN];
      bit found;
      bit loaded;
      int earlier;

      if (ladder_part == tie_part && edge_index == ladder_edge + 1) begin
        fail($sformatf("tie round: u_part%0d granted in cycles %0d and %0d, back to back", tie_part, ladder_edge, edge_index));
      end
      loaded = (edge_index == tie_edge + 2);
      found  = 0;
      for (int rotation = 0; rotation < INDEX_SPAN; rotation++) begin
        next[rotation] = 0;
      end
      for (int rotation = 0; rotation < INDEX_SPAN; rotation++) begin
        earlier = (rotation + INDEX_SPAN - 1) % INDEX_SPAN;
        if (tie_rots[rotation] && (tie_winner(rotation, rotation, edge_index) == index_of(consumer)
                                   || loaded && tie_winner(rotation, earlier, edge_index) == index_of(consumer))) begin
          next[(rotation + 1) % INDEX_SPAN] = 1;
          found = 1;
        end
      end
      // after a wrong pick every rotation is possible again, so that later
      // picks are still followed
      if (!found) begin
        fail($sformatf("tie round: consumer %0d granted, which no rotation ranks first among the equal classes of u_part%0d",
                       consumer, tie_part));
        foreach (next[rotation]) begin
          next[rotation] = 1;
        end
      end
      tie_rots = next;
      tie_edge = edge_index;
    endfunction

    function automatic void check_grant(int consumer, logic [127:0] data, longint edge_index);
      event_entry expected;
      string      problem;
      int         cost;
      int         lost;

      if (!events.take(data, expected, lost)) begin
        if (events.size() == 0) begin
          fail($sformatf("grant to consumer %0d with no event outstanding", consumer));
        end else begin
          fail($sformatf("grant to consumer %0d carries %h, which is not outstanding; the oldest event is %h",
                         consumer, data, events.entries[0].data));
        end
      end else begin
        if (lost > 0) begin
          fail($sformatf("grant to consumer %0d carries %h, so %0d older events were lost", consumer, data, lost));
        end
        if (edge_index - expected.accepted < EVENT_LATENCY) begin
          fail($sformatf("event accepted at cycle %0d granted at cycle %0d", expected.accepted, edge_index));
        end
      end

      problem = model.grant_problem(consumer, edge_index, OPEN_WINDOW);
      if (problem != "") begin
        fail($sformatf("consumer %0d granted although %s", consumer, problem));
      end

      // only grants that left without waiting in the grant buffer show their pick spacing
      if (edge_index - last_grant[consumer] < REOFFER_CYCLES && grant_prompt[consumer] && !grant_delayed) begin
        fail($sformatf("consumer %0d granted at cycles %0d and %0d", consumer, last_grant[consumer], edge_index));
      end
      grant_prompt[consumer] = !grant_delayed;

      // One ladder member per subtree, so every offer can see the best one.
      // A partition granted in the previous cycle is left out of the
      // comparison, because the block does not take its next offer then.
      if (ladder_watch) begin
        foreach (ladder[k]) begin
          if (model.consumer_class(ladder[k]) > model.consumer_class(consumer)
              && !(part_of(ladder[k]) != part_of(consumer) && part_of(ladder[k]) == ladder_part
                   && edge_index == ladder_edge + 1)) begin
            fail($sformatf("consumer %0d of class %0d granted while consumer %0d of class %0d stands",
                           consumer, model.consumer_class(consumer), ladder[k], model.consumer_class(ladder[k])));
            break;
          end
        end
      end

      if (tie_watch && part_of(consumer) == tie_part) begin
        check_tie(consumer, edge_index);
      end

      ladder_part = part_of(consumer);
      ladder_edge = edge_index;

      if (order_watch) begin
        check_order(consumer, edge_index);
      end
      stand_from[consumer] = edge_index + ORDER_REOFFER;

      cost = int'(data[11:0]);
      model.grant(consumer, cost, edge_index);
      last_grant[consumer] = edge_index;
      last_cost[consumer]  = cost;
      phase_grants[consumer]++;
      phase_service[consumer] += cost;

      if (gap_watch && edge_index - last_grant_edge > grant_gap_max) begin
        grant_gap_max = edge_index - last_grant_edge;
      end
      last_grant_edge = edge_index;

      if (cpl_returns) begin
        push_return(consumer, cost);
      end
    endfunction

    // A member of the order watch with a higher class than the consumer
    // granted may not stand beside it. Members sit in different subtrees, so
    // the exception of the cycle after a partition's grant does not apply.
    // Each member passed over is reported once and counted after that.
    function automatic void check_order(int consumer, longint edge_index);
      int member;
      foreach (order_members[k]) begin
        member = order_members[k];
        if (member != consumer && model.eligible[member] && model.group_open(group_of(member))
            && model.consumer_class(member) > model.consumer_class(consumer)
            && edge_index >= stand_from[member]) begin
          order_faults++;
          if (!order_seen[member]) begin
            order_seen[member] = 1;
            fail($sformatf("consumer %0d of class %0d granted while consumer %0d of class %0d has stood since cycle %0d",
                           consumer, model.consumer_class(consumer), member, model.consumer_class(member),
                           stand_from[member]));
          end
          break;
        end
      end
    endfunction

    task automatic core_monitor();
      longint edge_index;
      bit     gnt_fire;
      edge_index    = core_cycle + 1;
      core_rst_hist = {core_rst_hist[14:0], rst_core_n};

      if (core_quiet_expected()) begin
        if (ev_ready || cpl_ready || gnt_valid) begin
          fail($sformatf("core domain in reset but ev_ready %0b cpl_ready %0b gnt_valid %0b",
                         ev_ready, cpl_ready, gnt_valid));
        end
      end

      ev_fire  = ev_valid && ev_ready;
      cpl_fire = cpl_valid && cpl_ready;
      gnt_fire = gnt_valid && gnt_ready;

      if (ev_fire) begin
        events.accept(ev_data, edge_index);
      end
      if (trace && (ev_fire || gnt_fire || cpl_fire)) begin
        $display("CORE  cycle %0d event %0b %h grant %0b %0d %h completion %0b %0d %0d", edge_index,
                 ev_fire, ev_data, gnt_fire, gnt_consumer, gnt_event, cpl_fire, cpl_consumer, cpl_credits);
      end

      if (gnt_fire) begin
        check_grant(int'(gnt_consumer), gnt_event, edge_index);
      end
      if (!gnt_ready) begin
        grant_delayed = 1;
      end else if (!gnt_valid) begin
        grant_delayed = 0;
      end

      if (cpl_fire) begin
        model.complete(int'(cpl_consumer), int'(cpl_credits), edge_index);
        last_cpl_edge = edge_index;
        if (stand_from[int'(cpl_consumer)] < edge_index + ORDER_RETURN) begin
          stand_from[int'(cpl_consumer)] = edge_index + ORDER_RETURN;
        end
      end

      if (cpl_valid && !cpl_ready && rst_core_n) begin
        cpl_stall_run++;
        if (cpl_stall_run > cpl_stall_max) begin
          cpl_stall_max = cpl_stall_run;
        end
      end else begin
        cpl_stall_run = 0;
      end

      if (window_open) begin
        window_cycles++;
        window_grants += longint'(gnt_fire);
        window_cpls   += longint'(cpl_fire);
      end

      watch_test_mode(edge_index);
    endtask

    // test_mode may change only on an idle block, and is then held for
    // TEST_MODE_SETTLE core cycles before any activity
    function automatic void watch_test_mode(longint edge_index);
      bit busy;
      busy = ev_valid || cpl_valid || gnt_valid || apb_psel || (events.size() > 0);
      if (model.sweeps != sweeps_seen) begin
        sweeps_seen     = model.sweeps;
        last_sweep_edge = edge_index;
      end
      if (test_mode !== test_mode_seen) begin
        if (edge_index - last_busy_edge <= TEST_MODE_QUIET) begin
          fail($sformatf("test_mode changed to %0b within %0d core cycles of activity (last at cycle %0d)",
                         test_mode, TEST_MODE_QUIET, last_busy_edge));
        end else if (edge_index - last_sweep_edge <= SWEEP_SPAN) begin
          fail($sformatf("test_mode changed to %0b within %0d core cycles of a sweep start (cycle %0d)",
                         test_mode, SWEEP_SPAN, last_sweep_edge));
        end
        test_mode_seen = test_mode;
        test_mode_edge = edge_index;
      end
      if (busy) begin
        if (edge_index - test_mode_edge <= TEST_MODE_SETTLE && last_busy_edge < test_mode_edge) begin
          fail($sformatf("activity in core cycle %0d, within %0d core cycles of the test_mode change at cycle %0d",
                         edge_index, TEST_MODE_SETTLE, test_mode_edge));
        end
        last_busy_edge = edge_index;
      end
    endfunction

    function automatic logic [127:0] make_event();
      logic [127:0] data;
      int           cost;
      data = {$urandom, $urandom, $urandom, $urandom};
      case (cost_mode)
        COST_FIXED: cost = cost_fixed;
        COST_RANGE: cost = cost_low + urand(cost_high - cost_low + 1);
        COST_ZERO:  cost = 0;
        COST_VIRUS: cost = 0;
        default: begin
          case (urand(10))
            0:       cost = 0;
            1:       cost = 4095;
            default: cost = urand(4096);
          endcase
        end
      endcase
      data[11:0] = cost[11:0];
      if (cost_mode == COST_VIRUS) begin
        virus_toggle = !virus_toggle;
        data = virus_toggle ? {64{2'b01}} : {64{2'b10}};
      end
      return data;
    endfunction

    task automatic core_drive();
      completion_t entry;
      int          amount;

      // resets
      if (core_reset_from >= 0 && core_cycle >= core_reset_from && core_cycle < core_reset_to) begin
        rst_core_n = 1'b0;
      end else if (core_reset_to >= 0 && core_cycle >= core_reset_to) begin
        rst_core_n = 1'b1;
      end

      // events
      if (ev_valid && ev_fire) begin
        ev_valid = 1'b0;
      end
      if (ev_drop) begin
        ev_valid = 1'b0;
        ev_drop  = 0;
      end
      if (!ev_valid && ev_inject.size() > 0) begin
        ev_data  = ev_inject.pop_front();
        ev_valid = 1'b1;
      end else if (!ev_valid && ev_enable && ev_budget != 0 && urand(100) < ev_valid_pct) begin
        ev_data  = make_event();
        ev_valid = 1'b1;
        if (ev_budget > 0) begin
          ev_budget--;
        end
      end

      // completions
      if (cpl_valid && cpl_fire) begin
        cpl_valid = 1'b0;
      end
      if (cpl_drop) begin
        cpl_valid = 1'b0;
        cpl_drop  = 0;
      end
      if (!cpl_valid && cpl_enable && urand(100) < cpl_valid_pct) begin
        if (cpl_queue.size() > 0 && cpl_queue[0].ready <= core_cycle) begin
          entry  = cpl_queue.pop_front();
          amount = entry.amount;
          // keep the block's credits clear of saturation, where order matters
          if (!entry.exact && model.credits[entry.consumer] + amount > CREDIT_GUARD) begin
            amount = int'(CREDIT_GUARD - model.credits[entry.consumer]);
            if (amount < 0) begin
              amount = 0;
            end
          end
          cpl_consumer = entry.consumer[CONSUMER_W-1:0];
          cpl_credits  = amount[15:0];
          cpl_valid    = 1'b1;
        end else if (filler.size() > 0) begin
          cpl_consumer = filler[urand(filler.size())][CONSUMER_W-1:0];
          cpl_credits  = filler_amount[15:0];
          cpl_valid    = 1'b1;
        end
      end

      // grants
      gnt_ready = armed && (urand(100) < gnt_ready_pct);

      // a test_mode pulse that breaks the usage rule, for the negative case
      if (test_mode_at >= 0 && core_cycle == test_mode_at) begin
        test_mode = 1'b1;
      end else if (test_mode_at >= 0 && core_cycle == test_mode_at + 2) begin
        test_mode = 1'b0;
      end
    endtask

    function automatic logic [575:0] random_word();
      logic [575:0] word;
      for (int k = 0; k < 18; k++) begin
        word[k*32 +: 32] = $urandom;
      end
      return word;
    endfunction

    task automatic bus_drive();
      logic [575:0] word;

      if (fabric_reset_from >= 0 && fabric_cycle >= fabric_reset_from && fabric_cycle < fabric_reset_to) begin
        rst_fabric_n = 1'b0;
      end else if (fabric_reset_to >= 0 && fabric_cycle >= fabric_reset_to) begin
        rst_fabric_n = 1'b1;
      end

      case (bus_mode)
        BUS_FLITS: begin
          word = random_word();
          // single flits between idle gaps
          word[512] = !bus_in[512] && (urand(3) == 0);
        end
        BUS_TOGGLE: begin
          bus_toggle = !bus_toggle;
          word = bus_toggle ? {288{2'b01}} : {288{2'b10}};
          word[512] = 1'b1;
        end
        default: word = '0;
      endcase
      if (fabric_cycle >= bus_zero_from && fabric_cycle < bus_zero_to) begin
        word = '0;
      end
      if (fabric_cycle == bus_mark_at) begin
        word = bus_mark_word;
      end
      bus_in = word;
    endtask

    // bus_out at sample n shows the word sampled at n-2, and the data of the
    // newest valid word up to then; resets are seen two to three cycles late
    task automatic bus_monitor();
      longint n;
      int     slot;
      int     entry;
      bit     zero_known;

      n    = fabric_cycle;
      slot = int'(n % 16);
      in_side[slot]   = bus_in[575:512];
      in_data[slot]   = bus_in[511:0];
      fabric_rst_hist = {fabric_rst_hist[14:0], rst_fabric_n};

      if (n >= 2) begin
        entry = int'((n - 2) % 16);
        if (in_side[entry][0]) begin
          if (fabric_rst_hist[4:2] == 3'b111) begin
            data_model = in_data[entry];
            data_known = 1;
          end else begin
            data_known = 0;
          end
        end
      end

      if (fabric_rst_hist[3:0] == 4'b0000) begin
        if (bus_out !== '0) begin
          fail($sformatf("fabric domain in reset but bus_out is not zero (fabric cycle %0d)", n));
        end
        data_model = '0;
        data_known = 1;
      end else if (fabric_rst_hist[4:0] == 5'b11111 && n >= 8) begin
        bus_checks++;
        if (bus_out[575:512] !== in_side[entry]) begin
          fail($sformatf("bus_out sideband %h at fabric cycle %0d, expected %h",
                         bus_out[575:512], n, in_side[entry]));
        end
        if (data_known && bus_out[511:0] !== data_model) begin
          fail($sformatf("bus_out data at fabric cycle %0d is not the newest valid word", n));
        end
        if (bus_out[512]) begin
          bus_flits++;
        end
      end else if (n >= 8) begin
        zero_known = data_known && (data_model == '0)
                     && (in_side[entry] == '0) && (in_side[(n - 3) % 16] == '0)
                     && (in_data[entry] == '0) && (in_data[(n - 3) % 16] == '0);
        if (zero_known && bus_out !== '0) begin
          fail($sformatf("bus_out is not zero around a fabric reset (fabric cycle %0d)", n));
        end
      end
    endtask

    // One transfer; cycles counts clk_apb edges from the setup phase to the
    // completing edge, so a transfer without wait states takes 2.
    task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input int bound, output logic [31:0] rdata, output bit slverr,
                                output int cycles, output bit aborted);
      if ($realtime != apb_free_at) begin
        @(posedge clk_apb);
        #(APB_DRIVE_NS);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = write ? wdata : 32'h0;
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_penable   = 1'b1;
      apb_in_access = 1;
      cycles  = 1;
      aborted = 0;
      rdata   = '0;
      slverr  = 0;
      forever begin
        @(negedge clk_apb);
        cycles++;
        if (apb_abort) begin
          aborted = 1;
          break;
        end
        if (apb_pready) begin
          rdata  = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (cycles == bound + 1) begin
          fail($sformatf("APB access to %h takes more than %0d clk_apb cycles", addr, bound));
        end
        if (cycles > 400) begin
          fail($sformatf("APB access to %h never completes", addr));
          aborted = 1;
          break;
        end
      end
      apb_in_access = 0;
      if (trace) begin
        $display("APB   %0.1f ns %s %h data %h pslverr %0b after %0d cycles%s", $realtime,
                 write ? "write" : "read ", addr, write ? wdata : rdata, slverr, cycles, aborted ? " aborted" : "");
      end
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_free_at = $realtime;
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit          slverr;
      int          cycles;
      bit          aborted;
      apb_transfer(1, addr, data, REG_BOUND_APB, rdata, slverr, cycles, aborted);
      if (slverr && !aborted) begin
        fail($sformatf("APB write of %h to %h returns PSLVERR", data, addr));
      end
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit slverr;
      int cycles;
      bit aborted;
      apb_transfer(0, addr, 32'h0, REG_BOUND_APB, data, slverr, cycles, aborted);
      if (slverr && !aborted) begin
        fail($sformatf("APB read of %h returns PSLVERR", addr));
      end
    endtask

    task automatic expect_error(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input int bound);
      logic [31:0] data;
      bit          slverr;
      int          cycles;
      bit          aborted;
      apb_transfer(write, addr, wdata, bound, data, slverr, cycles, aborted);
      if (!slverr) begin
        fail($sformatf("APB %s of %h completes without PSLVERR", write ? "write" : "read", addr));
      end
      if (!write && data !== 32'h0) begin
        fail($sformatf("APB read of %h with PSLVERR returns %h, expected 0", addr, data));
      end
    endtask

    task automatic ind_prepare(input int address, input logic [63:0] wdata, input bit lo, input bit hi);
      if (!shadow_ok || shadow_addr != address) begin
        reg_write(REG_IND_ADDR, address);
        shadow_addr = address;
      end
      if (lo && (!shadow_ok || shadow_lo != wdata[31:0])) begin
        reg_write(REG_IND_WDATA_LO, wdata[31:0]);
        shadow_lo = wdata[31:0];
      end
      if (hi && (!shadow_ok || shadow_hi != wdata[63:32])) begin
        reg_write(REG_IND_WDATA_HI, wdata[63:32]);
        shadow_hi = wdata[63:32];
      end
      shadow_ok = 1;
    endtask

    task automatic ind_start(input int target, input bit write, input logic [3:0] fields,
                             output bit slverr, output int cycles);
      logic [31:0] control;
      logic [31:0] rdata;
      bit          aborted;
      control       = '0;
      control[1:0]  = target[1:0];
      control[4]    = write;
      control[11:8] = fields;
      apb_transfer(1, REG_IND_CTRL, control, IND_BOUND_APB, rdata, slverr, cycles, aborted);
      ind_count++;
      if (cycles > ind_cycles_max) begin
        ind_cycles_max = cycles;
      end
      if (slverr) begin
        fail($sformatf("indirect access (target %0d, write %0b, address %h) returns PSLVERR",
                       target, write, shadow_addr));
      end
    endtask

    task automatic ind_result(output logic [63:0] data);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(REG_IND_RDATA_LO, low);
      reg_read(REG_IND_RDATA_HI, high);
      data = {high, low};
    endtask

    task automatic write_word(input int consumer, input logic [63:0] word, input logic [3:0] fields);
      bit slverr;
      int cycles;
      ind_prepare(consumer, word, 1, 1);
      model.write_word(consumer, word, fields);
      ind_start(TARGET_WORD, 1, fields, slverr, cycles);
      if (slverr) begin
        model.forget_consumer(consumer);
      end
    endtask

    task automatic write_flags(input int consumer, input bit eligible);
      bit          slverr;
      int          cycles;
      logic [63:0] wdata;
      // only bit 0 counts, so keep whatever low word is already loaded
      wdata = {shadow_hi, shadow_lo[31:1], eligible};
      ind_prepare(consumer, wdata, 1, 0);
      if (eligible) begin
        model.set_eligible(consumer);
      end
      ind_start(TARGET_FLAGS, 1, 4'b0000, slverr, cycles);
      if (!eligible || slverr) begin
        model.clear_eligible(consumer, core_cycle + GRACE_CYCLES);
      end
    endtask

    task automatic read_word(input int consumer, output logic [63:0] word);
      bit slverr;
      int cycles;
      ind_prepare(consumer, '0, 0, 0);
      ind_start(TARGET_WORD, 0, 4'b0000, slverr, cycles);
      ind_result(word);
    endtask

    // the flags sit in the low half of the read data
    task automatic read_flags(input int consumer, output logic [63:0] flags);
      bit          slverr;
      int          cycles;
      logic [31:0] low;
      ind_prepare(consumer, '0, 0, 0);
      ind_start(TARGET_FLAGS, 0, 4'b0000, slverr, cycles);
      reg_read(REG_IND_RDATA_LO, low);
      flags = {32'h0, low};
    endtask

    task automatic write_pool(input int group, input int which, input longint value);
      bit slverr;
      int cycles;
      ind_prepare(group | (which << 12), {32'h0, value[31:0]}, 1, 0);
      model.write_pool(group, which, value, core_cycle);
      ind_start(TARGET_POOL, 1, 4'b0000, slverr, cycles);
      if (slverr) begin
        model.forget_pool(group);
      end
    endtask

    task automatic read_pool(input int group, input int which, output longint value);
      bit          slverr;
      int          cycles;
      logic [63:0] data;
      logic signed [31:0] balance;
      ind_prepare(group | (which << 12), '0, 0, 0);
      ind_start(TARGET_POOL, 0, 4'b0000, slverr, cycles);
      ind_result(data);
      balance = data[31:0];
      value   = longint'(balance);
      if (data[63:32] !== {32{data[31]}}) begin
        fail($sformatf("pool %0d half %0d reads %h, upper word is not the sign extension", group, which, data));
      end
    endtask

    function automatic setup_t make_setup(int consumer, longint deficit, longint credits,
                                          int weight, int quantum, bit eligible);
      setup_t entry;
      entry.consumer = consumer;
      entry.deficit  = deficit;
      entry.credits  = credits;
      entry.weight   = weight;
      entry.quantum  = quantum;
      entry.eligible = eligible;
      return entry;
    endfunction

    function automatic setup_t traffic_setup(int consumer);
      return make_setup(consumer, 4000000 + urand(100000), 8000 + urand(8000),
                        1 + urand(255), 1 + urand(65535), 1);
    endfunction

    // words first, then pools, then eligible bits, as after a core reset
    task automatic apply_setups(input setup_t list [$], input longint pool_value);
      bit done [GROUPS];
      foreach (done[g]) begin
        done[g] = 0;
      end
      foreach (list[k]) begin
        write_word(list[k].consumer,
                   pack_word(list[k].deficit, list[k].credits, list[k].weight, list[k].quantum),
                   FIELD_ALL);
      end
      if (pool_value != 0) begin
        foreach (list[k]) begin
          if (!done[group_of(list[k].consumer)]) begin
            done[group_of(list[k].consumer)] = 1;
            write_pool(group_of(list[k].consumer), 0, pool_value + urand(1000));
            write_pool(group_of(list[k].consumer), 1, pool_value / 2 + urand(1000));
          end
        end
      end
      foreach (list[k]) begin
        if (list[k].eligible) begin
          write_flags(list[k].consumer, 1);
        end
      end
    endtask

    // Consumers that share one word, with both pool halves of their groups
    // loaded from the same data. The deficit must be odd, so that bit 0 of the
    // loaded data also serves as the eligible bit and one address write covers
    // the word and the flags.
    task automatic configure_uniform(input int consumers [$], input logic [63:0] word);
      bit          slverr;
      int          cycles;
      bit          done [GROUPS];
      logic signed [31:0] balance;
      balance = word[31:0];
      ind_prepare(consumers[0], word, 1, 1);
      foreach (done[g]) begin
        done[g] = 0;
      end
      foreach (consumers[k]) begin
        if (!done[group_of(consumers[k])]) begin
          done[group_of(consumers[k])] = 1;
          for (int which = 0; which < 2; which++) begin
            ind_prepare(group_of(consumers[k]) | (which << 12), word, 0, 0);
            model.write_pool(group_of(consumers[k]), which, longint'(balance), core_cycle);
            ind_start(TARGET_POOL, 1, 4'b0000, slverr, cycles);
            if (slverr) begin
              model.forget_pool(group_of(consumers[k]));
            end
          end
        end
      end
      foreach (consumers[k]) begin
        ind_prepare(consumers[k], word, 0, 0);
        model.write_word(consumers[k], word, FIELD_ALL);
        ind_start(TARGET_WORD, 1, FIELD_ALL, slverr, cycles);
        if (slverr) begin
          model.forget_consumer(consumers[k]);
        end
        model.set_eligible(consumers[k]);
        ind_start(TARGET_FLAGS, 1, 4'b0000, slverr, cycles);
        if (slverr) begin
          model.clear_eligible(consumers[k], core_cycle + GRACE_CYCLES);
        end
      end
    endtask

    // a consumer or pool whose write failed was reported then and is skipped
    task automatic check_consumer(input int consumer);
      logic [63:0] word;
      logic [63:0] flags;
      logic [63:0] expected;
      if (!model.known[consumer]) begin
        return;
      end
      read_word(consumer, word);
      expected = model.word(consumer);
      if (word !== expected) begin
        fail($sformatf("consumer %0d word %h (deficit %0d credits %0d weight %0d quantum %0d), expected %h (deficit %0d credits %0d weight %0d quantum %0d)",
                       consumer, word, word_deficit(word), word_credits(word), word_weight(word), word_quantum(word),
                       expected, model.deficit[consumer], model.credits[consumer], model.weight[consumer],
                       model.quantum[consumer]));
      end
      read_flags(consumer, flags);
      expected      = '0;
      expected[0]   = model.eligible[consumer];
      expected[7:4] = model.consumer_class(consumer);
      expected[9]   = model.cpos[consumer];
      if (flags[9:0] !== expected[9:0]) begin
        fail($sformatf("consumer %0d flags %h, expected %h (eligible, class %0d, not pending, credits-positive)",
                       consumer, flags[9:0], expected[9:0], model.consumer_class(consumer)));
      end
    endtask

    task automatic check_pool(input int group);
      longint low;
      longint high;
      if (!model.pool_known[group]) begin
        return;
      end
      read_pool(group, 0, low);
      read_pool(group, 1, high);
      if (low + high != model.pool_sum(group)) begin
        fail($sformatf("pool %0d halves %0d + %0d, expected a sum of %0d", group, low, high, model.pool_sum(group)));
      end
      if (model.split_exact[group] && (low != model.half[group][0] || high != model.half[group][1])) begin
        fail($sformatf("pool %0d halves %0d and %0d, expected %0d and %0d",
                       group, low, high, model.half[group][0], model.half[group][1]));
      end
      if (low < POOL_FLOOR || high < POOL_FLOOR) begin
        fail($sformatf("pool %0d halves %0d and %0d, below the bound of %0d", group, low, high, POOL_FLOOR));
      end
      // the block is idle here, so the split is known again
      model.half[group][0]     = low;
      model.half[group][1]     = high;
      model.split_exact[group] = 1;
      model.pool_exact(group);
    endtask

    task automatic check_counters();
      logic [31:0] value;
      reg_read(REG_GRANT_COUNT, value);
      if (value != model.grants[31:0]) begin
        fail($sformatf("GRANT_COUNT %0d, expected %0d", value, model.grants));
      end
      reg_read(REG_CPL_COUNT, value);
      if (value != model.completions[31:0]) begin
        fail($sformatf("CPL_COUNT %0d, expected %0d", value, model.completions));
      end
      reg_read(REG_SWEEP_COUNT, value);
      if (value != model.sweeps[31:0]) begin
        fail($sformatf("SWEEP_COUNT %0d, expected %0d", value, model.sweeps));
      end
    endtask

    task automatic check_all(input setup_t list [$]);
      bit done [GROUPS];
      foreach (done[g]) begin
        done[g] = 0;
      end
      foreach (list[k]) begin
        check_consumer(list[k].consumer);
      end
      foreach (list[k]) begin
        if (!done[group_of(list[k].consumer)] && model.pool_known[group_of(list[k].consumer)]) begin
          done[group_of(list[k].consumer)] = 1;
          check_pool(group_of(list[k].consumer));
        end
      end
      check_counters();
    endtask

    // ==========================================================================
    // Traffic helpers
    // ==========================================================================

    task automatic core_wait(input longint cycles);
      repeat (cycles) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
      #(SETTLE_NS);
    endtask

    task automatic fabric_wait(input longint cycles);
      repeat (cycles) begin
        @(posedge clk_fabric);
      end
      @(negedge clk_fabric);
      #(SETTLE_NS);
    endtask

    task automatic start_traffic(input int ev_pct, input int cpl_pct, input int ready_pct,
                                 input int delay_min, input int delay_max);
      ev_valid_pct  = ev_pct;
      cpl_valid_pct = cpl_pct;
      gnt_ready_pct = ready_pct;
      cpl_delay_min = delay_min;
      cpl_delay_max = delay_max;
      ev_budget     = -1;
      cpl_returns   = 1;
      cpl_enable    = 1;
      ev_enable     = 1;
    endtask

    // stop new events, let the FIFO and the returns drain, then settle
    task automatic quiesce(input longint limit);
      longint start;
      start = core_cycle;
      while (ev_enable && ev_budget > 0 && core_cycle - start < limit) begin
        core_wait(1);
      end
      ev_enable = 0;
      while ((events.size() > 0 || ev_valid || ev_inject.size() > 0) && core_cycle - start < limit) begin
        core_wait(1);
      end
      if (events.size() > 0 || ev_valid) begin
        fail($sformatf("%0d events still not granted after %0d cycles", events.size(), limit));
      end
      cpl_valid_pct = 100;
      while ((cpl_queue.size() > 0 || cpl_valid) && core_cycle - start < 2 * limit) begin
        core_wait(1);
      end
      if (cpl_queue.size() > 0 || cpl_valid) begin
        fail($sformatf("%0d completions still not accepted", cpl_queue.size()));
      end
      cpl_returns = 0;
      core_wait(40);
    endtask

    task automatic measure(input longint cycles, output real grant_pct, output real cpl_pct);
      window_cycles = 0;
      window_grants = 0;
      window_cpls   = 0;
      window_open   = 1;
      core_wait(cycles);
      window_open   = 0;
      grant_pct = 100.0 * real'(window_grants) / real'(window_cycles);
      cpl_pct   = 100.0 * real'(window_cpls) / real'(window_cycles);
    endtask

    // every cycle of the last window carried a grant and a completion
    task automatic expect_full_rate(input string what);
      if (window_grants != window_cycles || window_cpls != window_cycles) begin
        fail($sformatf("%s: %0d grants and %0d completions in %0d cycles",
                       what, window_grants, window_cpls, window_cycles));
      end
    endtask

    // traffic at the full rate on the consumers set up, then drained
    task automatic full_rate_phase(input string what);
      real grant_pct;
      real cpl_pct;

      start_traffic(100, 100, 100, 12, 12);
      core_wait(200);
      measure(800, grant_pct, cpl_pct);
      note($sformatf("%s: grant rate %0.2f%%, completion rate %0.2f%%", what, grant_pct, cpl_pct));
      expect_full_rate(what);
      quiesce(1000);
    endtask

    task automatic wait_grants(input longint total, input longint limit);
      longint start;
      start = core_cycle;
      while (events.granted_total < total && core_cycle - start < limit) begin
        core_wait(1);
      end
      if (events.granted_total < total) begin
        fail($sformatf("only %0d of %0d events granted within %0d cycles", events.granted_total, total, limit));
      end
    endtask

    function automatic int consumer_at(int part, int group, int queue);
      return part * INDEX_SPAN + group * GROUP_SIZE + queue;
    endfunction

    // ==========================================================================
    // Clock gates
    // ==========================================================================

    // The gate checks need the watcher of tb/models/esch_gate_watch.sv bound
    // into the kit cell. Sign-off's bench may not reach inside the design, so
    // only the project's own gate run compiles it and sets +gate_watch.

    task automatic sample_gates();
      -> gate_sample;
      #(0.001);
    endtask

    task automatic mark_gates();
      sample_gates();
      gate_mark.delete();
      foreach (gates[k]) begin
        gate_mark.push_back(gates[k].pulses);
      end
      if (gates.size() == 0) begin
        fail("no clock gate found in the design");
      end
    endtask

    // Every gate passes its clock while the reset of its domain is asserted,
    // so that the synchronous resets behind it act.
    task automatic check_gates_in_reset();
      int closed;
      if (!gate_watch) begin
        return;
      end
      while (core_cycle < 8) begin
        core_wait(1);
      end
      mark_gates();
      core_wait(GATE_WINDOW);
      sample_gates();
      closed = 0;
      foreach (gates[k]) begin
        if (gates[k].pulses - gate_mark[k] < GATE_WINDOW - 2) begin
          closed++;
          if (closed <= 4) begin
            fail($sformatf("clock gate %s passes %0d edges in %0d core cycles with every reset asserted",
                           gates[k].name, gates[k].pulses - gate_mark[k], GATE_WINDOW));
          end
        end
      end
    endtask

    // Every gate stays closed while the block is idle: no port traffic, no
    // APB access, no sweep and no valid word on the bus.
    task automatic check_gates_idle(input string when);
      bus_mode_t saved;
      int        open;
      if (!gate_watch) begin
        return;
      end
      saved    = bus_mode;
      bus_mode = BUS_IDLE;
      core_wait(8);
      mark_gates();
      core_wait(GATE_WINDOW);
      sample_gates();
      bus_mode = saved;
      open = 0;
      foreach (gates[k]) begin
        if (gates[k].pulses != gate_mark[k]) begin
          open++;
          if (open <= 4) begin
            fail($sformatf("clock gate %s passes %0d edges in %0d idle core cycles %s",
                           gates[k].name, gates[k].pulses - gate_mark[k], GATE_WINDOW, when));
          end
        end
      end
      note($sformatf("%0d clock gates closed %s", gates.size() - open, when));
    endtask

    // ==========================================================================
    // Start-up
    // ==========================================================================

    // core and fabric resets are released by their drive processes
    task automatic start_up();
      core_reset_to   = 45;
      fabric_reset_to = 37;
      fork
        check_gates_in_reset();
        begin
          repeat (12) @(posedge clk_apb);
          #(APB_DRIVE_NS);
          rst_apb_n = 1'b1;
        end
        begin
          while (!rst_fabric_n) begin
            fabric_wait(1);
          end
        end
        begin
          while (!rst_core_n) begin
            core_wait(1);
          end
        end
      join
      armed = 1;
      core_wait(8);
      wait_core_ready();
      check_gates_idle("after start-up");
    endtask

    task automatic wait_core_ready();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[0] && polls < 20);
      if (status[0]) begin
        fail("STATUS still shows the core domain in reset");
      end
    endtask

    // ==========================================================================
    // Run: smoke
    // ==========================================================================

    task automatic check_register_map();
      logic [31:0] value;
      logic [63:0] earlier;
      logic [63:0] later;

      reg_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %h", value));
      end
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0) begin
        fail("STATUS shows the core domain in reset after start-up");
      end

      expect_error(0, 16'h008, 32'h0, REG_BOUND_APB);
      expect_error(0, 16'h028, 32'h0, REG_BOUND_APB);
      expect_error(0, 16'h03C, 32'h0, REG_BOUND_APB);
      expect_error(0, 16'h100, 32'h0, REG_BOUND_APB);
      expect_error(0, 16'hFFFC, 32'h0, REG_BOUND_APB);
      expect_error(0, 16'h002, 32'h0, REG_BOUND_APB);
      expect_error(1, 16'h00C, 32'hFFFF_FFFF, REG_BOUND_APB);
      expect_error(1, 16'h040, 32'hFFFF_FFFF, REG_BOUND_APB);

      reg_write(REG_IND_ADDR, 32'h0000_1155);
      reg_read(REG_IND_ADDR, value);
      if ((value & 32'h13FF) !== 32'h1155) begin
        fail($sformatf("IND_ADDR reads %h after writing 1155", value));
      end
      reg_write(REG_IND_WDATA_LO, 32'hA5C3_0F96);
      reg_write(REG_IND_WDATA_HI, 32'h5A3C_F069);
      reg_read(REG_IND_WDATA_LO, value);
      if (value !== 32'hA5C3_0F96) begin
        fail($sformatf("IND_WDATA_LO reads %h", value));
      end
      reg_read(REG_IND_WDATA_HI, value);
      if (value !== 32'h5A3C_F069) begin
        fail($sformatf("IND_WDATA_HI reads %h", value));
      end
      shadow_addr = 32'h1155;
      shadow_lo   = 32'hA5C3_0F96;
      shadow_hi   = 32'h5A3C_F069;
      shadow_ok   = 1;

      expect_error(1, REG_IND_CTRL, 32'h0000_0013, IND_BOUND_APB);
      check_counters();

      // writes to read-only registers are ignored without error
      ind_result(earlier);
      reg_write(REG_ID, 32'h0000_0000);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_IND_RDATA_LO, ~earlier[31:0]);
      reg_write(REG_IND_RDATA_HI, ~earlier[63:32]);
      reg_write(REG_GRANT_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_SWEEP_COUNT, 32'hFFFF_FFFF);
      reg_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %h after a write", value));
      end
      reg_read(REG_STATUS, value);
      if (value !== 32'h0) begin
        fail($sformatf("STATUS reads %h after a write", value));
      end
      ind_result(later);
      if (later !== earlier) begin
        fail($sformatf("IND_RDATA changes from %h to %h on writes", earlier, later));
      end
      check_counters();

      // IND_CTRL is write-only and reads 0
      reg_read(REG_IND_CTRL, value);
      if (value !== 32'h0) begin
        fail($sformatf("IND_CTRL reads %h", value));
      end
    endtask

    // PSLVERR, IND_RDATA unchanged and no core access
    task automatic ind_expect_error(input int target, input bit write, input logic [3:0] fields);
      logic [31:0] control;
      logic [31:0] rdata;
      bit          slverr;
      int          cycles;
      bit          aborted;
      control       = '0;
      control[1:0]  = target[1:0];
      control[4]    = write;
      control[11:8] = fields;
      apb_transfer(1, REG_IND_CTRL, control, IND_BOUND_APB, rdata, slverr, cycles, aborted);
      if (!slverr) begin
        fail($sformatf("indirect access (target %0d, write %0b) to address %h, which does not exist, completes without PSLVERR",
                       target, write, shadow_addr));
      end
    endtask

    // Words and pools that do not exist, aimed where a truncated index or
    // group number would land on a configured consumer or pool.
    task automatic check_missing_targets(input setup_t list [$]);
      logic [63:0] earlier;
      logic [63:0] later;
      logic [63:0] junk;
      int          missing [$];
      int          consumer;
      int          group;

      foreach (list[k]) begin
        if (index_of(list[k].consumer) < INDEX_SPAN - CONSUMERS && missing.size() < 4) begin
          missing.push_back(list[k].consumer + CONSUMERS);
        end
      end
      for (int p = 0; p < PARTS && CONSUMERS < INDEX_SPAN; p++) begin
        missing.push_back(p * INDEX_SPAN + INDEX_SPAN - 1 - p);
      end

      read_word(list[0].consumer, earlier);
      junk = pack_word(8388607, 32767, 255, 65535);
      foreach (missing[k]) begin
        consumer = missing[k];
        ind_prepare(consumer, junk, 1, 1);
        ind_expect_error(TARGET_WORD, 1, FIELD_ALL);
        ind_expect_error(TARGET_FLAGS, 1, 4'b0000);
        if (k < 2) begin
          ind_expect_error(TARGET_WORD, 0, 4'b0000);
          ind_expect_error(TARGET_FLAGS, 0, 4'b0000);
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int local_group = GROUPS_PER_PART; local_group < GROUP_STRIDE; local_group++) begin
          group = p * GROUP_STRIDE + local_group;
          ind_prepare(group | ((local_group % 2) << 12), {32'h0, 32'hFFF0_BDC0}, 1, 0);
          ind_expect_error(TARGET_POOL, 1, 4'b0000);
          if (local_group == GROUPS_PER_PART) begin
            ind_expect_error(TARGET_POOL, 0, 4'b0000);
          end
        end
      end
      ind_result(later);
      if (later !== earlier) begin
        fail($sformatf("IND_RDATA changes from %h to %h on indirect accesses that end with PSLVERR", earlier, later));
      end
      note($sformatf("%0d consumers and %0d pool groups that do not exist answer with PSLVERR",
                     missing.size(), PARTS * (GROUP_STRIDE - GROUPS_PER_PART)));

      // completions for them are counted and dropped
      for (int p = 0; p < PARTS && CONSUMERS < INDEX_SPAN; p++) begin
        for (int k = 0; k < 4; k++) begin
          push_completion(p * INDEX_SPAN + CONSUMERS + urand(INDEX_SPAN - CONSUMERS), 5000);
        end
      end
      foreach (missing[k]) begin
        push_completion(missing[k], 5000);
      end
    endtask

    task automatic run_smoke();
      setup_t list [$];
      int     high [$];
      int     used [CONSUMER_SPAN];
      int     group;
      int     queue;
      int     consumer;
      logic [63:0] word;
      int     closed_group;
      longint target;

      check_register_map();
      foreach (used[c]) begin
        used[c] = 0;
      end

      // traffic consumers: three queues in each of two groups per partition
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < 2; k++) begin
          group = (p * 5 + 1 + k * 8) % GROUPS_PER_PART;
          for (int n = 0; n < 3; n++) begin
            do begin
              queue = urand(GROUP_SIZE);
            end while (used[consumer_at(p, group, queue)]);
            consumer = consumer_at(p, group, queue);
            used[consumer] = 1;
            list.push_back(traffic_setup(consumer));
            if (n == 0 || (k == 0 && n == 1)) begin
              high.push_back(consumer);
            end
          end
        end
      end

      // consumers that must never be granted: no credits, negative credits,
      // not eligible, and three in a closed group
      for (int n = 0; n < 3; n++) begin
        group = (n * 5 + 1) % GROUPS_PER_PART;
        queue = 0;
        while (used[consumer_at(n, group, queue)]) begin
          queue++;
        end
        consumer = consumer_at(n, group, queue);
        used[consumer] = 1;
        case (n)
          0:       list.push_back(make_setup(consumer, 4000000, 0, 9, 100, 1));
          1:       list.push_back(make_setup(consumer, 4000000, -700, 9, 100, 1));
          default: list.push_back(make_setup(consumer, 4000000, 9000, 9, 100, 0));
        endcase
      end
      closed_group = (PARTS - 1) * GROUP_STRIDE + GROUPS_PER_PART - 1;
      for (int n = 0; n < 3; n++) begin
        list.push_back(make_setup(closed_group * GROUP_SIZE + 2 + 4 * n, 4000000, 9000, 9, 100, 1));
      end

      for (int k = 0; k < list.size(); k++) begin
        write_word(list[k].consumer,
                   pack_word(list[k].deficit, list[k].credits, list[k].weight, list[k].quantum), FIELD_ALL);
      end
      for (int k = 0; k < list.size(); k++) begin
        group = group_of(list[k].consumer);
        if (group == closed_group) begin
          if (!model.pool_known[group]) begin
            write_pool(group, 0, 0);
            write_pool(group, 1, -5);
          end
        end else if (!model.pool_known[group]) begin
          write_pool(group, 0, 100000000 + urand(1000000));
          write_pool(group, 1, 50000000 + urand(1000000));
        end
      end
      for (int k = 0; k < list.size(); k++) begin
        if (list[k].eligible) begin
          write_flags(list[k].consumer, 1);
        end
      end
      for (int k = list.size() - 6; k < list.size(); k++) begin
        check_consumer(list[k].consumer);
      end
      check_missing_targets(list);

      // random traffic with returns
      cost_mode = COST_RANDOM;
      start_traffic(90, 80, 100, 0, 40);
      core_wait(1500);
      quiesce(2000);
      note($sformatf("%0d grants and %0d completions of random traffic", model.grants, model.completions));

      // class priority with zero-cost events: the twelve class-15 consumers take every grant
      foreach (list[k]) begin
        if (list[k].credits >= 8000) begin
          consumer = list[k].consumer;
          word = pack_word(0, (consumer inside {high}) ? 20000 : 100 + urand(7900), 0, 0);
          write_word(consumer, word, FIELD_CREDITS);
        end
      end
      clear_phase();
      target    = events.granted_total + 240;
      cost_mode = COST_ZERO;
      ev_budget = 240;
      ev_enable = 1;
      wait_grants(target, 3000);
      quiesce(500);
      foreach (list[k]) begin
        consumer = list[k].consumer;
        if (consumer inside {high}) begin
          if (phase_grants[consumer] < 5) begin
            fail($sformatf("class 15 consumer %0d got %0d of 240 grants", consumer, phase_grants[consumer]));
          end
        end else if (phase_grants[consumer] != 0) begin
          fail($sformatf("consumer %0d of class %0d granted %0d times beside class 15 candidates",
                         consumer, model.consumer_class(consumer), phase_grants[consumer]));
        end
      end

      // returns that saturate, and two returns to one consumer
      push_completion(list[0].consumer, 65535);
      push_completion(list[1].consumer, 30000);
      push_completion(list[1].consumer, 30000);
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      quiesce(200);

      check_all(list);
      check_gates_idle("after traffic");
    endtask

    // ==========================================================================
    // Run: sustained and virus
    // ==========================================================================

    task automatic check_sample(input int count);
      int consumer;
      for (int k = 0; k < count; k++) begin
        consumer = consumer_number(urand(CONSUMER_TOTAL));
        check_consumer(consumer);
        if (k % 4 == 0) begin
          check_pool(group_of(consumer));
        end
      end
      check_counters();
    endtask

    // One consumer in every group, so every partition, bank and subtree
    // takes part. Configuring every consumer over APB would take longer than
    // the bench may run, and the virus run covers that.
    task automatic run_sustained();
      int  list [$];
      real grant_pct;
      real cpl_pct;
      int  group;

      for (int n = 0; n < GROUP_TOTAL; n++) begin
        group = group_number(n);
        list.push_back(group * GROUP_SIZE + (n * 5 + n / GROUPS_PER_PART) % GROUP_SIZE);
      end
      configure_uniform(list, pack_word(8000001, 20000, 1, 1));

      cost_mode = COST_RANGE;
      cost_low  = 1;
      cost_high = 4095;
      start_traffic(100, 100, 100, 16, 16);
      core_wait(300);
      measure(2000, grant_pct, cpl_pct);
      $display("FIGURE grant_rate_pct %0.2f", grant_pct);
      $display("FIGURE completion_rate_pct %0.2f", cpl_pct);
      expect_full_rate("sustained window");
      quiesce(1000);
      for (int k = 0; k < 16; k++) begin
        check_consumer(list[urand(list.size())]);
      end
      for (int k = 0; k < 4; k++) begin
        check_pool(group_number(urand(GROUP_TOTAL)));
      end
      check_counters();
    endtask

    // Each consumer in turn is the only one with credits and without headroom,
    // so its leaf alone must start a sweep, which gives it class 1. One event
    // of cost 1 then takes its credit back. The next word is written while
    // that sweep runs and before it reaches the word's entry, so the word
    // meets exactly one sweep before its own (deficit -4,000,001, then -1,
    // then 3,999,999). Entries go from the top of the banks down, so that the
    // sweep before has always passed that entry. Weight 64 and quantum 62,500
    // cap the deficits at 8,000,000.
    task automatic sweep_every_leaf(input int list [$]);
      logic [63:0]  word;
      logic [127:0] data;
      int           order [$];
      longint       start;
      bit           slverr;
      int           cycles;

      for (int entry = BANK_DEPTH - 1; entry >= 0; entry--) begin
        foreach (list[k]) begin
          if (index_of(list[k]) / BANKS == entry) begin
            order.push_back(list[k]);
          end
        end
      end

      // no sweep runs ahead of the first consumer
      word = pack_word(-1, 1, 64, 62500);
      ind_prepare(order[0], word, 1, 1);
      model.write_word(order[0], word, FIELD_ALL);
      ind_start(TARGET_WORD, 1, FIELD_ALL, slverr, cycles);

      word = pack_word(-4000001, 1, 64, 62500);
      data = '0;
      clear_phase();
      foreach (order[k]) begin
        if (k > 0) begin
          while (phase_grants[order[k-1]] == 0 && core_cycle - start < 600) begin
            core_wait(1);
          end
          if (phase_grants[order[k-1]] != 1) begin
            fail($sformatf("consumer %0d, alone with credits and without headroom, granted %0d times: its leaf started no sweep",
                           order[k-1], phase_grants[order[k-1]]));
          end
        end

        // the flags write takes its eligible bit from bit 0 of the odd deficit
        data[127:12] = {$urandom, $urandom, $urandom, $urandom};
        data[11:0]   = 12'd1;
        ev_inject.push_back(data);
        if (k + 1 < order.size()) begin
          model.write_word(order[k+1], word, FIELD_ALL);
        end
        model.set_eligible(order[k]);
        ind_start(TARGET_FLAGS, 1, 4'b0000, slverr, cycles);
        start = core_cycle;

        if (k + 1 < order.size()) begin
          ind_prepare(order[k+1], word, 1, 1);
          ind_start(TARGET_WORD, 1, FIELD_ALL, slverr, cycles);
        end
      end
      while (phase_grants[order[$]] == 0 && core_cycle - start < 600) begin
        core_wait(1);
      end
      if (phase_grants[order[$]] != 1) begin
        fail($sformatf("consumer %0d, alone with credits and without headroom, granted %0d times: its leaf started no sweep",
                       order[$], phase_grants[order[$]]));
      end
      note($sformatf("%0d consumers started a sweep each, %0d sweeps in all", order.size(), model.sweeps));
    endtask

    // A ladder member gets credits of its class, from 2^(level - 1) up.
    task automatic ladder_add(input int consumer, input int level);
      push_completion(consumer, (1 << (level - 1)) + urand(1 << (level - 1)) - int'(model.credits[consumer]));
      ladder.push_back(consumer);
    endtask

    // The credits of the ladder land, then one event for each member, which
    // must be granted once each and in class order (ladder_watch).
    task automatic ladder_round(input string name, input int round);
      longint target;

      cpl_enable    = 1;
      cpl_valid_pct = 100;
      wait_completions(200);
      core_wait(20);
      clear_phase();
      ladder_watch = 1;
      target       = events.granted_total + ladder.size();
      ev_budget    = ladder.size();
      ev_enable    = 1;
      wait_grants(target, 400);
      core_wait(10);
      ladder_watch = 0;
      ev_enable    = 0;
      foreach (ladder[k]) begin
        if (phase_grants[ladder[k]] != 1) begin
          fail($sformatf("%s round %0d: consumer %0d of class %0d granted %0d times, expected once",
                         name, round, ladder[k], model.consumer_class(ladder[k]), phase_grants[ladder[k]]));
        end
      end
    endtask

    task automatic run_virus();
      real     grant_pct;
      real     cpl_pct;
      realtime start_ns;
      int      list [$];
      longint  balance;

      for (int n = 0; n < CONSUMER_TOTAL; n++) begin
        list.push_back(consumer_number(n));
      end

      // Both pool halves meet the traffic at 544,870,913. Half 0 takes the
      // sweep grants and the credits below, so it starts lower by their sum.
      balance = 544870913;
      for (int n = 0; n < GROUP_TOTAL; n++) begin
        write_pool(group_number(n), 0, balance - GROUP_SIZE * (20000 - 1));
      end
      for (int n = 0; n < GROUP_TOTAL; n++) begin
        write_pool(group_number(n), 1, balance);
      end

      // The bus carries nothing while the leaves are swept, and its clock is
      // held to save simulation time.
      bus_mode = BUS_IDLE;
      fabric_wait(4);
      fabric_hold = 1;
      sweep_every_leaf(list);
      fabric_hold = 0;
      bus_mode = BUS_FLITS;

      // credits for the traffic
      foreach (list[k]) begin
        push_completion(list[k], 20000);
      end
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      wait_completions(2 * list.size());
      cpl_enable    = 0;
      core_wait(20);
      note($sformatf("%0d consumers eligible", list.size()));
      bus_mode  = BUS_TOGGLE;
      cost_mode = COST_VIRUS;
      start_traffic(100, 100, 100, 8, 8);
      core_wait(50);
      start_ns = $realtime;
      measure(1000, grant_pct, cpl_pct);
      $display("FIGURE virus_start_ns %0.1f", start_ns);
      $display("FIGURE virus_end_ns %0.1f", $realtime);
      note($sformatf("virus window grant rate %0.2f%%, completion rate %0.2f%%", grant_pct, cpl_pct));
      expect_full_rate("virus window");
      bus_mode = BUS_FLITS;
      quiesce(1000);
      check_sample(8);
      check_every_consumer(list);
      clear_one_per_bank();
      check_bank_neighbours();
      check_return_wait();
    endtask

    task automatic wait_completions(input longint limit);
      longint start;
      start = core_cycle;
      while ((cpl_queue.size() > 0 || cpl_valid) && core_cycle - start < limit) begin
        core_wait(1);
      end
      if (cpl_queue.size() > 0 || cpl_valid) begin
        fail($sformatf("%0d completions still not accepted after %0d cycles", cpl_queue.size(), limit));
      end
    endtask

    // Every consumer of the block, all eligible with equal words: each one is
    // granted, ranks by its class and holds the sweep off while it alone has
    // headroom.
    task automatic check_every_consumer(input int list [$]);
      logic [127:0] data;
      longint       target;
      longint       start;
      int           consumer;
      int           level;
      int           first_level;
      int           step;

      // drain: grants of 4,095 take 20,000 credits to -475 in five grants each
      clear_phase();
      cpl_enable = 0;
      cost_mode  = COST_FIXED;
      cost_fixed = COST_MAX;
      target     = events.granted_total + 5 * list.size();
      ev_budget  = 5 * list.size();
      ev_enable  = 1;
      wait_grants(target, 8 * list.size());
      quiesce(500);
      foreach (list[k]) begin
        if (phase_grants[list[k]] != 5) begin
          fail($sformatf("consumer %0d with credits 20000 granted %0d times by events of cost 4095, expected 5",
                         list[k], phase_grants[list[k]]));
        end
      end

      // Ladder rounds: completions give one leaf of every subtree of one
      // partition a class from 1 to 12, and one event of 4,095 each must go
      // out in class order. A round covers the leaves with index bits [7:4]
      // equal to its upper number. Other partitions stay silent, so that a
      // wrong offer is not hidden behind a better one elsewhere. The class
      // rises by one from each subtree to the next and moves on by one in
      // each round of a partition, from a random start. Over its 12 rounds
      // every subtree then holds every class once, beside subtrees one and
      // two classes above it, which is where a wrong bit in a comparison of
      // classes shows. A second pass ranks every leaf again, six classes
      // away, so that each leaf holds a class with bit 1 set in one pass.
      first_level = urand(12);
      for (int round = 0; round < 2 * LADDER_ROUNDS; round++) begin
        ladder.delete();
        step = round % LADDER_ROUNDS;
        for (int s = 0; s < SUBTREES; s++) begin
          consumer = (step % PARTS) * INDEX_SPAN + (step / PARTS) * SUBTREES + s;
          level    = 1 + (s + step / PARTS + first_level + 6 * (round / LADDER_ROUNDS)) % 12;
          ladder_add(consumer, level);
        end
        ladder_round("ladder", round);
      end
      ladder.delete();

      // Cross rounds: two leaves in each partition, eight different classes
      // from 1 to 12, and one event each, granted back to back in class
      // order. Here the top's pick between the partitions decides, also on
      // the new offer of a partition granted in the cycle before, so a wrong
      // offer_class shows, which the rounds inside one partition cannot see.
      for (int round = 0; round < CROSS_ROUNDS; round++) begin
        int levels [$];
        int pick;

        levels.delete();
        while (levels.size() < 2 * PARTS) begin
          pick = 1 + urand(12);
          if (!(pick inside {levels})) begin
            levels.push_back(pick);
          end
        end
        ladder.delete();
        foreach (levels[k]) begin
          consumer = (k % PARTS) * INDEX_SPAN + urand(CONSUMERS / SUBTREES) * SUBTREES
                   + (k / PARTS) * (SUBTREES / 2) + urand(SUBTREES / 2);
          ladder_add(consumer, levels[k]);
        end
        ladder_round("cross", round);
      end
      ladder.delete();

      // Tie rounds: every consumer of one partition with class 12, the other
      // partitions silent, and events of cost 1 one at a time, so that every
      // pick is settled by rot alone. Over 256 grants rot takes every value,
      // and each node of both trees decides with both values of its bit.
      for (int part = 0; part < PARTS; part++) begin
        for (int index = 0; index < CONSUMERS; index++) begin
          consumer = part * INDEX_SPAN + index;
          if (model.credits[consumer] < 2048) begin
            push_completion(consumer, 2500 + urand(1000) - int'(model.credits[consumer]));
          end
        end
        cpl_enable    = 1;
        cpl_valid_pct = 100;
        wait_completions(4 * CONSUMERS);
        core_wait(20);
        tie_part = part;
        for (int rotation = 0; rotation < INDEX_SPAN; rotation++) begin
          tie_rots[rotation] = 1;
        end
        tie_watch = 1;
        data      = '0;
        for (int n = 0; n < INDEX_SPAN; n++) begin
          target       = events.granted_total + 1;
          data[127:12] = {$urandom, $urandom, $urandom, $urandom};
          data[11:0]   = 12'd1;
          ev_inject.push_back(data);
          wait_grants(target, 100);
          core_wait(8);
        end
        tie_watch = 0;

        // one event of 4,095 for each consumer takes the partition back to
        // class 0
        clear_phase();
        target    = events.granted_total + CONSUMERS;
        ev_budget = CONSUMERS;
        ev_enable = 1;
        wait_grants(target, 20 * CONSUMERS);
        core_wait(10);
        ev_enable = 0;
        for (int index = 0; index < CONSUMERS; index++) begin
          if (model.consumer_class(part * INDEX_SPAN + index) != 0) begin
            fail($sformatf("tie round: consumer %0d keeps class %0d after its drain",
                           part * INDEX_SPAN + index, model.consumer_class(part * INDEX_SPAN + index)));
          end
        end
        wait_completions(4 * CONSUMERS);
        core_wait(20);
      end

      // One consumer at a time gets credits 1 and then one event of cost 1.
      // It alone has headroom for some cycles, so a lost headroom bit would
      // let a sweep start.
      clear_phase();
      data = '0;
      foreach (list[k]) begin
        push_completion(list[k], 1 - int'(model.credits[list[k]]));
        core_wait(12);
        data[127:12] = {$urandom, $urandom, $urandom, $urandom};
        data[11:0]   = 12'd1;
        ev_inject.push_back(data);
      end
      start = core_cycle;
      while ((events.size() > 0 || ev_valid || ev_inject.size() > 0) && core_cycle - start < 200) begin
        core_wait(1);
      end
      core_wait(20);
      foreach (list[k]) begin
        if (phase_grants[list[k]] != 1) begin
          fail($sformatf("consumer %0d, alone with class 1, granted %0d times, expected once",
                         list[k], phase_grants[list[k]]));
        end
      end
      check_sample(8);
      note($sformatf("every one of %0d consumers drained, ranked in %0d ladder rounds and granted alone",
                     list.size(), 2 * LADDER_ROUNDS));
    endtask

    // A flags write to one consumer of every bank, which no other consumer of
    // that bank may take up
    task automatic clear_one_per_bank();
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_flags(p * INDEX_SPAN + b + (20 + 7 * p + 5 * b) * BANKS, 0);
        end
      end
    endtask

    // Four consumers of one bank at a time, each with credits for four grants
    // of 1,000. Their debits land back to back on the bank, so a pending bit
    // cleared by a neighbour's debit shows as a grant before the re-offer time.
    task automatic check_bank_neighbours();
      int     members [$];
      int     consumer;
      int     expected;
      longint target;

      cost_mode  = COST_FIXED;
      cost_fixed = 1000;
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int first = 0; first < BANK_DEPTH; first += 4) begin
            members.delete();
            expected = 0;
            for (int k = 0; k < 4; k++) begin
              consumer = p * INDEX_SPAN + b + (first + k) * BANKS;
              members.push_back(consumer);
              push_completion(consumer, 4000 - int'(model.credits[consumer]));
              expected += model.eligible[consumer] ? 4 : 0;
            end
            cpl_enable    = 1;
            cpl_valid_pct = 100;
            wait_completions(100);
            core_wait(12);
            clear_phase();
            target    = events.granted_total + expected;
            ev_budget = expected;
            ev_enable = 1;
            wait_grants(target, 300);
            ev_enable = 0;
            foreach (members[k]) begin
              if (phase_grants[members[k]] != (model.eligible[members[k]] ? 4 : 0)) begin
                fail($sformatf("consumer %0d (eligible %0b) with credits for four grants granted %0d times beside three of its bank",
                               members[k], model.eligible[members[k]], phase_grants[members[k]]));
              end
            end
          end
        end
      end
      core_wait(10);
      note($sformatf("%0d sets of four consumers of one bank granted back to back", PARTS * CONSUMERS / 4));
    endtask

    // Eight consumers of one bank take zero-cost grants at the full rate, so
    // the bank has a debit in every cycle. Single completions then go to six
    // more consumers of that bank, each to a higher class than all before, so
    // each is granted as soon as its return lands. Six returns in turn use
    // every slot of the bank's return queue.
    task automatic check_return_wait();
      int     traffic [$];
      int     late [$];
      int     consumer;
      int     amount;
      longint start;
      longint wait_min;
      longint wait_max;
      longint lost_max;
      longint target;
      logic [63:0] word;

      wait_min = 1000;
      wait_max = 0;
      lost_max = 0;
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          traffic.delete();
          late.delete();
          for (int m = 0; m < 14; m++) begin
            consumer = p * INDEX_SPAN + b + m * BANKS;
            if (m < 8) begin
              traffic.push_back(consumer);
              push_completion(consumer, 16 - int'(model.credits[consumer]));
            end else begin
              late.push_back(consumer);
            end
          end
          cpl_enable    = 1;
          cpl_valid_pct = 100;
          wait_completions(100);
          cost_mode    = COST_ZERO;
          ev_valid_pct = 100;
          ev_budget    = -1;
          ev_enable    = 1;
          core_wait(40);

          // A word read waits for its slot on the busy bank. Once aged it
          // blocks the bank, which no other bank covers here, and the bank
          // is offered again from the cycle after the read issues.
          grant_gap_max   = 0;
          last_grant_edge = core_cycle;
          gap_watch       = 1;
          window_cycles   = 0;
          window_grants   = 0;
          window_open     = 1;
          read_word(traffic[0], word);
          window_open     = 0;
          gap_watch       = 0;
          lost_max = (window_cycles - window_grants > lost_max) ? window_cycles - window_grants : lost_max;
          if (window_cycles - window_grants > ACCESS_GRANTS || grant_gap_max > ACCESS_GRANTS + 1) begin
            fail($sformatf("a word read of consumer %0d, with every grant on its bank, costs %0d grants in %0d cycles and stops grants for %0d cycles",
                           traffic[0], window_cycles - window_grants, window_cycles, grant_gap_max - 1));
          end
          if (word !== model.word(traffic[0])) begin
            fail($sformatf("consumer %0d reads %h, expected %h", traffic[0], word, model.word(traffic[0])));
          end

          foreach (late[k]) begin
            consumer = late[k];
            amount   = (32 << k) - int'(model.credits[consumer]);
            clear_phase();
            push_completion(consumer, amount);
            wait_completions(50);
            start = last_cpl_edge;
            while (phase_grants[consumer] == 0 && core_cycle - start < 60) begin
              core_wait(1);
            end
            if (phase_grants[consumer] == 0) begin
              fail($sformatf("consumer %0d of class %0d not granted within 60 cycles of its completion, with a debit on its bank in every cycle",
                             consumer, model.consumer_class(consumer)));
            end else begin
              wait_min = (last_grant[consumer] - start < wait_min) ? last_grant[consumer] - start : wait_min;
              wait_max = (last_grant[consumer] - start > wait_max) ? last_grant[consumer] - start : wait_max;
            end
          end

          // one grant of 4,095 each takes every credit back
          ev_enable = 0;
          quiesce(200);
          clear_phase();
          cost_mode  = COST_FIXED;
          cost_fixed = COST_MAX;
          target     = events.granted_total + traffic.size() + late.size();
          ev_budget  = traffic.size() + late.size();
          ev_enable  = 1;
          wait_grants(target, 300);
          ev_enable = 0;
          foreach (traffic[k]) begin
            late.push_back(traffic[k]);
          end
          foreach (late[k]) begin
            if (phase_grants[late[k]] != 1) begin
              fail($sformatf("consumer %0d granted %0d times by events of 4095 with credits for one",
                             late[k], phase_grants[late[k]]));
            end
          end
        end
      end
      core_wait(10);
      note($sformatf("returns on banks with a debit in every cycle: completion to grant in %0d to %0d cycles", wait_min, wait_max));
      note($sformatf("word reads on banks with a debit in every cycle: at most %0d grants lost", lost_max));
      // every bank and queue slot blocks after the same wait
      if (wait_min != wait_max) begin
        fail($sformatf("returns in the same traffic land between %0d and %0d cycles after their completions",
                       wait_min, wait_max));
      end
    endtask

    // ==========================================================================
    // Runs: resets of one domain
    // ==========================================================================

    task automatic small_set(output setup_t list [$], input int count, input int first_part);
      int consumer;
      for (int k = 0; k < count; k++) begin
        consumer = consumer_at((first_part + k) % PARTS, (k * 7 + 3) % GROUPS_PER_PART, (k * 5) % GROUP_SIZE);
        list.push_back(traffic_setup(consumer));
      end
    endtask

    task automatic run_reset_core();
      setup_t      list [$];
      logic [31:0] value;
      bit          slverr;
      int          cycles;
      bit          aborted;
      longint      fall;
      int          quiet_consumer;
      logic [127:0] first_event;
      logic [63:0] word;
      logic [63:0] flags;
      longint      base;
      longint      start;
      bit          spared [CONSUMER_SPAN];

      small_set(list, 16, 0);
      quiet_consumer = consumer_at(PARTS - 1, GROUPS_PER_PART - 1, 9);
      apply_setups(list, 100000000);
      write_word(quiet_consumer, pack_word(5000, 3000, 4, 100), FIELD_ALL);
      write_pool(group_of(quiet_consumer), 0, 1000);
      write_pool(group_of(quiet_consumer), 1, 1000);

      // Every leaf of u_part0, the partition that is signed off on its own,
      // shows credits above 0 when the reset hits, unless it carries traffic.
      foreach (spared[c]) begin
        spared[c] = 0;
      end
      foreach (list[k]) begin
        spared[list[k].consumer] = 1;
      end
      spared[quiet_consumer] = 1;
      for (int c = 0; c < CONSUMERS; c++) begin
        if (!spared[c]) begin
          push_completion(c, 32767);
        end
      end
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      wait_completions(2 * CONSUMERS);

      cost_mode = COST_RANDOM;
      start_traffic(90, 80, 90, 0, 30);
      core_wait(400);

      // an indirect read whose core part the reset cuts
      ind_prepare(list[3].consumer, '0, 0, 0);
      fork
        begin
          apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, IND_BOUND_APB + RESET_BOUND_APB, value, slverr,
                       cycles, aborted);
          note($sformatf("indirect read cut by the core reset ends with PSLVERR %0b after %0d cycles",
                         slverr, cycles));
        end
        begin
          wait (apb_in_access);
          @(posedge clk_core);
          fall            = core_cycle + 1;
          core_reset_from = fall;
          core_reset_to   = fall + 400;
        end
      join

      // inputs drop once ready is surely low, then the first transfers wait
      while (core_cycle < fall + 5) begin
        core_wait(1);
      end
      ev_enable  = 0;
      cpl_enable = 0;
      ev_drop    = 1;
      cpl_drop   = 1;
      core_wait(2);
      model.core_reset();
      events.flush();
      base = events.granted_total;
      cpl_queue.delete();
      foreach (list[k]) begin
        model.forget_consumer(list[k].consumer);
        model.forget_pool(group_of(list[k].consumer));
      end

      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail("STATUS does not show the core domain in reset");
      end
      expect_error(0, REG_GRANT_COUNT, 32'h0, RESET_BOUND_APB);
      expect_error(0, REG_SWEEP_COUNT, 32'h0, RESET_BOUND_APB);
      ind_prepare(quiet_consumer, pack_word(777, 777, 7, 7), 1, 1);
      expect_error(1, REG_IND_CTRL, 32'h0000_0F10, RESET_BOUND_APB);
      reg_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %h during the core reset", value));
      end

      first_event = {$urandom, $urandom, $urandom, $urandom};
      first_event[11:0] = 12'd100;
      ev_inject.push_back(first_event);
      push_completion(quiet_consumer, 777);
      cpl_enable = 1;
      cpl_returns = 0;

      while (core_cycle < core_reset_to + 2) begin
        core_wait(1);
      end
      wait_core_ready();
      reg_read(REG_GRANT_COUNT, value);
      if (value != 0) begin
        fail($sformatf("GRANT_COUNT reads %0d after the core reset", value));
      end
      start = core_cycle;
      while ((ev_valid || cpl_valid) && core_cycle - start < 50) begin
        core_wait(1);
      end
      if (events.size() != 1 || ev_valid || cpl_valid) begin
        fail("the first event or completion after the core reset is not accepted");
      end
      reg_read(REG_CPL_COUNT, value);
      if (value != 1) begin
        fail($sformatf("CPL_COUNT reads %0d after one completion since the core reset", value));
      end

      // a word read writes nothing, so the flags stay as the reset left them
      foreach (list[k]) begin
        read_word(list[k].consumer, word);
        read_flags(list[k].consumer, flags);
        if (flags[9:0] !== 10'h000) begin
          fail($sformatf("consumer %0d shows flags %h after the core reset and a word read (word %h)",
                         list[k].consumer, flags[9:0], word));
        end
      end

      // credits-positive is cleared too, although the credits stay above 0
      for (int c = 0; c < CONSUMERS; c++) begin
        if (!spared[c]) begin
          ind_prepare(c, '0, 0, 0);
          ind_start(TARGET_FLAGS, 0, 4'b0000, slverr, cycles);
          reg_read(REG_IND_RDATA_LO, value);
          if (value[9:0] !== 10'h000) begin
            fail($sformatf("consumer %0d shows flags %h after the core reset", c, value[9:0]));
          end
        end
      end

      // credits on every consumer with no eligible bit set start no sweep
      for (int n = 0; n < GROUP_TOTAL; n++) begin
        write_pool(group_number(n), 0, 1000000);
      end
      for (int n = 0; n < CONSUMER_TOTAL; n++) begin
        push_completion(consumer_number(n), 1000);
      end
      wait_completions(2 * CONSUMER_TOTAL);
      core_wait(40);
      reg_read(REG_SWEEP_COUNT, value);
      if (value != 0) begin
        fail($sformatf("%0d sweeps after completions to consumers that are not eligible", value));
      end

      // words first, with the pready watchdog, then pools, then eligible bits
      foreach (list[k]) begin
        list[k] = traffic_setup(list[k].consumer);
      end
      apply_setups(list, 90000000);
      check_consumer(quiet_consumer);

      wait_grants(base + 1, 200);
      start_traffic(90, 80, 90, 0, 30);
      core_wait(400);
      quiesce(2000);
      check_all(list);
      check_consumer(quiet_consumer);
      check_pool(group_of(quiet_consumer));

      // A core reset of two cycles while an indirect read waits behind
      // returns at its bank. Whether or not the APB side sees the reset, the
      // read ends with PSLVERR, and the next access is served normally.
      filler.push_back(quiet_consumer);
      filler_amount = 1;
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      ind_prepare(quiet_consumer, '0, 0, 0);
      fork
        begin
          apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, IND_BOUND_APB + RESET_BOUND_APB, value, slverr,
                       cycles, aborted);
          if (!slverr) begin
            fail("indirect read cut by a short core reset completes without PSLVERR");
          end
        end
        begin
          wait (apb_in_access);
          core_wait(18);
          filler.delete();
          filler_amount   = 0;
          cpl_enable      = 0;
          cpl_drop        = 1;
          core_reset_from = core_cycle + 1;
          core_reset_to   = core_cycle + 3;
        end
      join
      core_wait(20);
      model.core_reset();
      core_wait(40);
      check_counters();
    endtask

    task automatic run_reset_fabric();
      setup_t       list [$];
      logic [575:0] first_word;
      logic [31:0]  value;
      longint       release_at;
      bit           apb_running;

      small_set(list, 8, 1);
      apply_setups(list, 100000000);
      cost_mode = COST_RANDOM;
      start_traffic(60, 80, 100, 0, 20);

      apb_running = 1;
      fork
        begin
          while (apb_running) begin
            reg_read(REG_ID, value);
            if (value !== ID_VALUE) begin
              fail($sformatf("ID reads %h during a fabric reset run", value));
            end
          end
        end
        begin
          for (int round = 0; round < 2; round++) begin
            fabric_wait(150);
            if (round == 1) begin
              // a valid word, then an idle bus, so the stage clock gates are closed
              bus_mark_word      = random_word();
              bus_mark_word[512] = 1'b1;
              bus_mark_at        = fabric_cycle + 2;
              fabric_wait(4);
              bus_mode = BUS_IDLE;
              fabric_wait(20);
              if (bus_out[511:0] === '0) begin
                fail("bus_out data does not hold the last valid word on an idle bus");
              end
            end
            release_at        = fabric_cycle + 30;
            fabric_reset_from = fabric_cycle + 1;
            fabric_reset_to   = release_at;
            bus_zero_from     = release_at - 3;
            bus_zero_to       = release_at + 2;
            first_word        = random_word();
            first_word[512]   = 1'b1;
            bus_mark_word     = first_word;
            bus_mark_at       = release_at + 2;
            while (fabric_cycle < release_at + 4) begin
              fabric_wait(1);
            end
            bus_mode = BUS_FLITS;
            if (bus_out !== first_word) begin
              fail("the first bus word after the fabric reset does not leave two cycles later");
            end
          end
          apb_running = 0;
        end
      join
      note($sformatf("%0d bus words checked, %0d of them valid", bus_checks, bus_flits));

      quiesce(1000);
      check_all(list);
      check_bypass(list);
    endtask

    task automatic set_test_mode(input bit value);
      core_wait(TEST_MODE_QUIET + 2);
      test_mode = value;
      core_wait(TEST_MODE_SETTLE + 2);
    endtask

    // One writer and one reader in every bank, outside the traffic set. With
    // test_mode at 1 the reader's word read returns the writer's word crossed
    // with the pins of the read, so every data and address bit of every bank
    // bypass is seen at both values.
    task automatic check_bypass(input setup_t list [$]);
      bit          taken [CONSUMER_SPAN];
      int          writers [$];
      int          write_entry;
      int          read_entry;
      int          writer;
      int          reader;
      logic [63:0] word;
      logic [63:0] seen;
      logic [63:0] expected;

      foreach (taken[c]) begin
        taken[c] = 0;
      end
      foreach (list[k]) begin
        taken[list[k].consumer] = 1;
      end

      set_test_mode(1);
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_entry = (11 + 5 * b + 13 * p) % BANK_DEPTH;
          while (taken[p * INDEX_SPAN + b + write_entry * BANKS]
                 || taken[p * INDEX_SPAN + b + (BANK_DEPTH - 1 - write_entry) * BANKS]) begin
            write_entry = (write_entry + 1) % BANK_DEPTH;
          end
          read_entry = BANK_DEPTH - 1 - write_entry;
          writer     = p * INDEX_SPAN + b + write_entry * BANKS;
          reader     = p * INDEX_SPAN + b + read_entry * BANKS;
          word       = {$urandom, $urandom};
          for (int round = 0; round < 2; round++) begin
            write_word(writer, word, FIELD_ALL);
            read_word(reader, seen);
            expected = word ^ {50'd0, 1'b1, 1'b0, 6'(read_entry), 6'(write_entry)};
            if (seen !== expected) begin
              fail($sformatf("test_mode 1: consumer %0d reads %h after %h was written to consumer %0d, expected %h",
                             reader, seen, word, writer, expected));
            end
            word = ~word;
          end
          writers.push_back(writer);
        end
      end
      set_test_mode(0);

      // the writes reached the memories as well
      for (int k = 0; k < writers.size(); k += 5) begin
        check_consumer(writers[k]);
      end
      note($sformatf("memory bypass read back in %0d banks with test_mode at 1", writers.size()));
    endtask

    task automatic run_reset_apb();
      setup_t      list [$];
      logic [31:0] value;
      logic [63:0] word;
      bit          slverr;
      int          cycles;
      bit          aborted;
      int          quiet_consumer;

      small_set(list, 12, 2);
      apply_setups(list, 100000000);
      quiet_consumer = consumer_at(1, 11, 6);
      write_word(quiet_consumer, pack_word(123456, 2345, 17, 300), FIELD_ALL);
      cost_mode = COST_RANDOM;
      start_traffic(90, 80, 90, 0, 30);
      core_wait(200);

      // Completions of one credit to the consumer read, in every cycle, keep
      // its bank busy, so that the read still waits there when the reset
      // clears the APB registers. Returns of grants are held back meanwhile.
      cpl_delay_min = 300;
      cpl_delay_max = 300;
      cpl_valid_pct = 100;
      core_wait(40);
      filler.push_back(list[5].consumer);
      filler_amount = 1;

      // reset during an indirect read that waits on the core domain
      ind_prepare(list[5].consumer, '0, 0, 0);
      fork
        begin
          apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, IND_BOUND_APB, value, slverr, cycles, aborted);
          if (!aborted) begin
            note("indirect read finished before the APB reset");
          end
        end
        begin
          wait (apb_in_access);
          @(posedge clk_apb);
          #(APB_DRIVE_NS);
          rst_apb_n = 1'b0;
          apb_abort = 1;
        end
      join
      apb_abort = 0;
      shadow_ok = 0;

      // an attempted access while in reset sees no response
      repeat (5) @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_psel   = 1'b1;
      apb_paddr  = REG_ID;
      apb_pwrite = 1'b0;
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      repeat (6) @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (8) @(posedge clk_apb);
      #(APB_DRIVE_NS);
      filler.delete();
      filler_amount = 0;
      cpl_delay_min = 0;
      cpl_delay_max = 30;
      cpl_valid_pct = 80;

      // the first access starts in the cycle in which the reset ends
      rst_apb_n   = 1'b1;
      apb_free_at = $realtime;
      apb_transfer(0, REG_ID, 32'h0, REG_BOUND_APB, value, slverr, cycles, aborted);
      if (value !== ID_VALUE || slverr) begin
        fail($sformatf("first APB access after the APB reset reads %h with PSLVERR %0b", value, slverr));
      end

      foreach (CLEARED_REGS[i]) begin
        reg_read(CLEARED_REGS[i], value);
        if (value !== 32'h0) begin
          fail($sformatf("register %h reads %h after the APB reset", CLEARED_REGS[i], value));
        end
      end
      shadow_addr = 0;
      shadow_lo   = 0;
      shadow_hi   = 0;
      shadow_ok   = 1;

      read_word(quiet_consumer, word);
      if (word !== model.word(quiet_consumer)) begin
        fail($sformatf("consumer %0d reads %h after the APB reset, expected %h",
                       quiet_consumer, word, model.word(quiet_consumer)));
      end
      core_wait(200);
      quiesce(2000);
      check_all(list);
    endtask

    // ==========================================================================
    // Run: backpressure
    // ==========================================================================

    task automatic run_backpressure();
      setup_t      list [$];
      logic [31:0] value;
      longint      count_low;
      longint      count_high;
      longint      start;
      longint      accepted;
      bit          apb_running;
      longint      pool_value;

      small_set(list, 24, 0);
      apply_setups(list, 100000000);
      cost_mode = COST_RANDOM;
      start_traffic(60, 50, 50, 0, 60);

      // counters read under random APB gaps stay between the bench's counts
      apb_running = 1;
      fork
        begin
          core_wait(1500);
          apb_running = 0;
        end
        begin
          while (apb_running) begin
            repeat (urand(6)) @(posedge clk_apb);
            count_low = model.grants;
            reg_read(REG_GRANT_COUNT, value);
            count_high = model.grants;
            if (longint'(value) < count_low || longint'(value) > count_high + 4) begin
              fail($sformatf("GRANT_COUNT reads %0d between %0d and %0d grants", value, count_low, count_high));
            end
            count_low = model.completions;
            reg_read(REG_CPL_COUNT, value);
            count_high = model.completions;
            if (longint'(value) + 16 < count_low || longint'(value) > count_high) begin
              fail($sformatf("CPL_COUNT reads %0d between %0d and %0d completions", value, count_low, count_high));
            end
            read_pool(group_of(list[urand(list.size())].consumer), urand(2), pool_value);
          end
        end
      join

      // full FIFO: grants held off until ev_ready falls
      gnt_ready_pct = 0;
      ev_valid_pct  = 100;
      start = core_cycle;
      while (!(ev_valid && !ev_ready) && core_cycle - start < 1000) begin
        core_wait(1);
      end
      core_wait(2);
      if (ev_ready) begin
        fail("ev_ready never falls with grants held off");
      end
      if (events.size() < FIFO_DEPTH) begin
        fail($sformatf("ev_ready falls with %0d events outstanding", events.size()));
      end
      note($sformatf("ev_ready falls with %0d events outstanding", events.size()));
      accepted = events.accepted_total;
      core_wait(30);
      if (events.accepted_total != accepted) begin
        fail("events accepted while the FIFO is full");
      end
      gnt_ready_pct = 100;
      cpl_valid_pct = 100;
      start = core_cycle;
      while (events.accepted_total == accepted && core_cycle - start < 200) begin
        core_wait(1);
      end
      if (events.accepted_total == accepted) begin
        fail("ev_ready does not rise again count_high grants resume");
      end
      gnt_ready_pct = 70;
      ev_valid_pct  = 50;
      core_wait(300);
      gnt_ready_pct = 100;
      quiesce(4000);
      check_all(list);
    endtask

    // ==========================================================================
    // Run: single partition and single group
    // ==========================================================================

    task automatic run_single_part();
      setup_t list [$];
      setup_t group_list [$];
      int     members [$];

      // queues 0 and 1 of every core of u_part0: two subtrees, every bank
      for (int g = 0; g < GROUPS_PER_PART; g++) begin
        for (int q = 0; q < 2; q++) begin
          list.push_back(make_setup(consumer_at(0, g, q), 4000000 + urand(1000), 20000, 1, 1, 1));
        end
      end
      apply_setups(list, 100000000);
      cost_mode = COST_RANGE;
      cost_low  = 1;
      cost_high = 4095;
      full_rate_phase("u_part0 alone");

      // one open group with seven candidates, at most three on one bank; the other groups close
      for (int g = 1; g < GROUPS_PER_PART; g++) begin
        write_pool(g, 0, 0);
        write_pool(g, 1, 0);
      end
      members = '{0, 1, 4, 5, 8, 9, 12};
      foreach (members[k]) begin
        if (members[k] > 1) begin
          group_list.push_back(make_setup(members[k], 4000000 + urand(1000), 20000, 1, 1, 1));
        end
      end
      apply_setups(group_list, 0);
      foreach (group_list[k]) begin
        list.push_back(group_list[k]);
      end
      full_rate_phase("one group of seven candidates");

      // credits for one grant each: a second grant before the debit lands is caught
      foreach (members[k]) begin
        write_word(members[k], pack_word(0, 1000, 0, 0), FIELD_CREDITS);
      end
      clear_phase();
      cost_mode = COST_FIXED;
      cost_fixed = 1000;
      cpl_returns = 0;
      ev_budget = 20;
      ev_enable = 1;
      core_wait(300);
      foreach (members[k]) begin
        if (phase_grants[members[k]] != 1) begin
          fail($sformatf("consumer %0d with credits for one grant granted %0d times",
                         members[k], phase_grants[members[k]]));
        end
      end
      if (events.size() != 13) begin
        fail($sformatf("%0d events wait for credits, expected 13", events.size()));
      end
      foreach (members[k]) begin
        push_completion(members[k], 12000);
      end
      cpl_enable = 1;
      quiesce(1000);
      check_all(list);

      // a completion in every cycle with a third of the grants on each bank,
      // in each of the other partitions, so that every return slot carries
      // returns
      foreach (list[k]) begin
        write_flags(list[k].consumer, 0);
      end
      for (int part = 1; part < PARTS; part++) begin
        setup_t part_list [$];

        for (int g = 0; g < GROUPS_PER_PART; g++) begin
          for (int q = 0; q < 2; q++) begin
            part_list.push_back(make_setup(consumer_at(part, g, q), 4000000 + urand(1000), 20000, 1, 1, 1));
          end
        end
        apply_setups(part_list, 100000000);
        full_port_window($sformatf("queues 0 and 1 of every core of u_part%0d", part), part, 50, 3000);
        check_all(part_list);
        foreach (part_list[k]) begin
          write_flags(part_list[k].consumer, 0);
        end
      end

      // the two fixed sets of 24 consumers, in u_part0
      run_full_rate_part0();
    endtask

    // ==========================================================================
    // Run: one core and one bank
    // ==========================================================================

    task automatic run_one_bank();
      setup_t core_list [$];
      setup_t bank_list [$];
      setup_t other_list [$];
      int     filler_credit [$];
      int     part;
      int     bank;
      real    grant_pct;
      real    cpl_pct;

      // the 16 queues of one core
      for (int q = 0; q < GROUP_SIZE; q++) begin
        core_list.push_back(make_setup(consumer_at(1, 5, q), 4000000 + urand(1000), 20000, 1, 1, 1));
      end
      apply_setups(core_list, 100000000);
      cost_mode = COST_RANGE;
      cost_low  = 1;
      cost_high = 4095;
      full_rate_phase("one core");
      foreach (core_list[k]) begin
        write_flags(core_list[k].consumer, 0);
        core_list[k].eligible = 0;
      end

      // bank 0 of u_part2 alone, first with completions that follow the grants
      for (int k = 0; k < 16; k++) begin
        bank_list.push_back(make_setup(consumer_at(2, 0, 0) + k * BANKS, 4000000 + urand(1000), 20000, 1, 1, 1));
      end
      apply_setups(bank_list, 100000000);
      start_traffic(100, 100, 100, 4, 4);
      core_wait(200);
      cpl_stall_max = 0;
      measure(800, grant_pct, cpl_pct);
      note($sformatf("one bank, completions follow grants: grant rate %0.2f%%, completion rate %0.2f%%, cpl_ready low for at most %0d cycles",
                     grant_pct, cpl_pct, cpl_stall_max));
      if (grant_pct < 48.0 || grant_pct > 51.0) begin
        fail($sformatf("one bank with completions following grants gives a grant rate of %0.2f%%, expected 50%%",
                       grant_pct));
      end
      if (cpl_pct < grant_pct - 2.0 || cpl_pct > grant_pct + 2.0) begin
        fail($sformatf("one bank gives a completion rate of %0.2f%% against a grant rate of %0.2f%%",
                       cpl_pct, grant_pct));
      end
      if (cpl_stall_max > 16) begin
        fail($sformatf("cpl_ready stays low for %0d cycles with traffic on one bank", cpl_stall_max));
      end
      // then with zero-credit completions offered in every cycle
      foreach (bank_list[k]) begin
        filler.push_back(bank_list[k].consumer);
      end
      core_wait(200);
      cpl_stall_max = 0;
      measure(800, grant_pct, cpl_pct);
      note($sformatf("one bank, a completion offered every cycle: grant rate %0.2f%%, completion rate %0.2f%%, cpl_ready low for at most %0d cycles",
                     grant_pct, cpl_pct, cpl_stall_max));
      if (grant_pct < 34.0 || grant_pct > 38.0) begin
        fail($sformatf("one bank with a completion offered every cycle gives a grant rate of %0.2f%%, expected 36%%",
                       grant_pct));
      end
      if (grant_pct + cpl_pct > 101.0) begin
        fail($sformatf("one bank serves %0.2f%% grants and %0.2f%% completions, more than one access per cycle",
                       grant_pct, cpl_pct));
      end
      if (cpl_stall_max > 16) begin
        fail($sformatf("cpl_ready stays low for %0d cycles with traffic on one bank", cpl_stall_max));
      end
      filler.delete();
      quiesce(2000);
      check_all(core_list);
      check_all(bank_list);

      // Bank 0 of u_part3, then the last bank of u_part0, with completions of
      // one credit offered in every cycle, so that a return lost from a full
      // queue shows in the words
      foreach (bank_list[k]) begin
        write_flags(bank_list[k].consumer, 0);
        bank_list[k].eligible = 0;
      end
      for (int round = 0; round < 2; round++) begin
        part = (round == 0) ? PARTS - 1 : 0;
        bank = (round == 0) ? 0 : BANKS - 1;
        other_list.delete();
        filler_credit.delete();
        for (int k = 0; k < 16; k++) begin
          other_list.push_back(make_setup(consumer_at(part, 0, bank) + k * BANKS, 4000000 + urand(1000), 20000, 1, 1, 1));
          filler_credit.push_back(other_list[k].consumer);
        end
        apply_setups(other_list, 100000000);
        start_traffic(100, 100, 100, 4, 4);
        core_wait(100);
        filler_amount = 1;
        foreach (filler_credit[k]) begin
          filler.push_back(filler_credit[k]);
        end
        cpl_stall_max = 0;
        measure(600, grant_pct, cpl_pct);
        note($sformatf("bank %0d of u_part%0d, a completion offered every cycle: grant rate %0.2f%%, completion rate %0.2f%%, cpl_ready low for at most %0d cycles",
                       bank, part, grant_pct, cpl_pct, cpl_stall_max));
        if (grant_pct < 34.0 || grant_pct > 38.0) begin
          fail($sformatf("bank %0d of u_part%0d with a completion offered every cycle gives a grant rate of %0.2f%%, expected 36%%",
                         bank, part, grant_pct));
        end
        if (cpl_stall_max > 16) begin
          fail($sformatf("cpl_ready stays low for %0d cycles with traffic on one bank", cpl_stall_max));
        end
        filler.delete();
        quiesce(2000);
        filler_amount = 0;
        check_all(other_list);
        if (round == 0) begin
          foreach (other_list[k]) begin
            write_flags(other_list[k].consumer, 0);
          end
        end
      end
    endtask

    // ==========================================================================
    // Run: configuration under traffic
    // ==========================================================================

    function automatic int idle_group(int k);
      return (PARTS - 1) * GROUP_STRIDE + 2 * k;
    endfunction

    task automatic run_config();
      setup_t      list [$];
      setup_t      idle [$];
      real         grant_pct;
      real         cpl_pct;
      logic [63:0] word;
      logic [63:0] flags;
      longint      high;
      longint      low;
      longint      balance;
      int          consumer;
      int          accesses;
      int          removed;

      for (int k = 0; k < 28; k++) begin
        list.push_back(make_setup(consumer_at(k % PARTS, ((k / 4) * 2 + k % 2) % GROUPS_PER_PART, (k * 5) % GROUP_SIZE),
                                  4000000 + urand(100000), 20000, 1 + urand(200), 1 + urand(60000), 1));
      end
      for (int k = 0; k < 4; k++) begin
        idle.push_back(make_setup(consumer_at(k, GROUPS_PER_PART - 1, 15 - k), 1000, 1000, 1, 1, 0));
      end
      apply_setups(list, 100000000);
      apply_setups(idle, 0);
      // even groups of u_part3 carry no traffic
      for (int k = 0; k < 4; k++) begin
        write_pool(idle_group(k), 0, 500);
        write_pool(idle_group(k), 1, 500);
      end

      cost_mode = COST_RANGE;
      cost_low  = 1;
      cost_high = 4095;
      start_traffic(100, 100, 100, 16, 16);
      core_wait(200);

      fork
        measure(2500, grant_pct, cpl_pct);
        begin
          accesses = ind_count;
          removed  = list[7].consumer;
          for (int round = 0; round < 4; round++) begin
            // active words: reads stay within the model's recent values
            consumer = list[urand(list.size())].consumer;
            high     = model.deficit[consumer];
            if (core_cycle - last_grant[consumer] < 12) begin
              high += last_cost[consumer];
            end
            read_word(consumer, word);
            low = model.deficit[consumer];
            if (word_deficit(word) > high || word_deficit(word) < low
                || word_weight(word) != model.weight[consumer] || word_quantum(word) != model.quantum[consumer]) begin
              fail($sformatf("consumer %0d reads %h during traffic, deficit expected between %0d and %0d",
                             consumer, word, low, high));
            end
            read_flags(consumer, flags);
            if (flags[0] !== 1'b1) begin
              fail($sformatf("consumer %0d flags %h during traffic, eligible bit clear", consumer, flags));
            end

            // field writes of weight and quantum leave the balances to traffic
            consumer = list[urand(list.size())].consumer;
            write_word(consumer, pack_word(0, 0, 1 + urand(255), 0), FIELD_WEIGHT);
            consumer = list[urand(list.size())].consumer;
            write_word(consumer, pack_word(0, 0, 0, 1 + urand(65535)), FIELD_QUANTUM);

            // pools of active groups read, pools of idle groups written
            read_pool(group_of(list[urand(list.size())].consumer), urand(2), balance);
            write_pool(idle_group(round % 4), round % 2, 600 + round);

            // idle words written in full
            write_word(idle[round % 4].consumer, pack_word(2000 + round, 3000 + round, round + 1, 7), FIELD_ALL);
            if (round == 2) begin
              write_flags(removed, 0);
            end
          end
          accesses = ind_count - accesses;
        end
      join
      note($sformatf("%0d indirect accesses in %0d cycles, longest %0d clk_apb cycles: grant rate %0.2f%%, completion rate %0.2f%%",
                     accesses, window_cycles, ind_cycles_max, grant_pct, cpl_pct));
      if (window_grants + accesses < window_cycles || window_cpls + accesses < window_cycles) begin
        fail($sformatf("%0d accesses cost more: %0d grants and %0d completions in %0d cycles",
                       accesses, window_grants, window_cpls, window_cycles));
      end
      clear_phase();
      core_wait(200);
      if (phase_grants[removed] != 0) begin
        fail($sformatf("consumer %0d granted %0d times after its eligible bit was cleared",
                       removed, phase_grants[removed]));
      end
      foreach (list[k]) begin
        if (list[k].consumer == removed) begin
          list[k].eligible = 0;
        end
      end
      quiesce(2000);
      check_all(list);
      check_all(idle);
      for (int k = 0; k < 4; k++) begin
        check_pool(idle_group(k));
      end
      check_access_priority(idle);
    endtask

    // A word read whose bank takes a return in every cycle has the lowest
    // priority there until it has waited 16 core cycles, so it takes at
    // least three clk_apb cycles longer than the same read on an idle bank.
    task automatic check_access_priority(input setup_t list [$]);
      bit slverr;
      int consumer;
      int idle_cycles;
      int busy_cycles;

      foreach (list[k]) begin
        consumer = list[k].consumer;
        ind_prepare(consumer, '0, 0, 0);
        ind_start(TARGET_WORD, 0, 4'b0000, slverr, idle_cycles);
        filler.push_back(consumer);
        filler_amount = 1;
        cpl_valid_pct = 100;
        cpl_enable    = 1;
        core_wait(20);
        ind_start(TARGET_WORD, 0, 4'b0000, slverr, busy_cycles);
        filler.delete();
        filler_amount = 0;
        wait_completions(50);
        note($sformatf("word read of consumer %0d: %0d clk_apb cycles idle, %0d with a return in every cycle",
                       consumer, idle_cycles, busy_cycles));
        if (busy_cycles < idle_cycles + 3) begin
          fail($sformatf("word read of consumer %0d takes %0d clk_apb cycles with a return to its bank in every cycle and %0d without",
                         consumer, busy_cycles, idle_cycles));
        end
      end
      core_wait(20);
      check_all(list);
    endtask

    // ==========================================================================
    // Run: sweep
    // ==========================================================================

    task automatic wait_sweeps(input longint count, input longint limit);
      logic [31:0] value;
      longint      start;
      start = core_cycle;
      do begin
        reg_read(REG_SWEEP_COUNT, value);
      end while (value < count && core_cycle - start < limit);
      if (value != count) begin
        fail($sformatf("SWEEP_COUNT reads %0d, expected %0d", value, count));
      end
      core_wait(100);
    endtask

    // Configuration writes that meet the sweep of their own word, at entries
    // 14, 38 and 62 of the three banks of one partition. The sweep passes
    // these entries 72 core cycles (18 clk_apb cycles) apart. Over six sweeps
    // the writes move by one core cycle at a time against the sweep, across
    // both passes of the entry written. The quantum changes with every
    // write, so a deficit raised by the product read before the write
    // matches neither order.
    task automatic check_write_meets_sweep();
      int           starter;
      int           part;
      int           step;
      int           shift;
      int           quantum;
      int           targets [BANKS];
      logic [63:0]  word;
      logic [63:0]  written_first;
      logic [127:0] data;
      bit           slverr;
      int           cycles;
      realtime      edge_ns;
      longint       start;

      starter = consumer_at(0, GROUPS_PER_PART - 1, GROUP_SIZE - 1);
      write_word(starter, pack_word(0, 0, 1, 100), FIELD_ALL);
      write_pool(group_of(starter), 0, 1000000);
      write_pool(group_of(starter), 1, 1000000);
      write_flags(starter, 1);
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_word(p * INDEX_SPAN + (14 + 24 * b) * BANKS + b, pack_word(0, 0, 1, 100), FIELD_ALL);
        end
      end
      quantum       = 100;
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      data          = '0;

      for (int round = 0; round < 6 * PARTS; round++) begin
        part    = round / 6;
        step    = (round % 6 + 3) / 4;
        shift   = 4 * step - round % 6;
        quantum = (quantum == 100) ? 1000 : 100;
        for (int b = 0; b < BANKS; b++) begin
          targets[b] = part * INDEX_SPAN + (14 + 24 * b) * BANKS + b;
        end
        data[127:12] = {$urandom, $urandom, $urandom, $urandom};
        data[11:0]   = 12'd100;
        ev_inject.push_back(data);
        ind_prepare(targets[0], pack_word(0, 0, 1, quantum), 1, 1);
        clear_phase();

        // completion, then writes on clk_apb edges
        @(posedge clk_apb);
        edge_ns = $realtime;
        core_wait(shift);
        push_completion(starter, 100);
        wait_completions(50);
        start = last_cpl_edge;
        for (int b = 0; b < BANKS; b++) begin
          ind_prepare(targets[b], pack_word(0, 0, 1, quantum), 1, 1);
          while ($realtime < edge_ns + real'(WRITE_EDGE + step + 18 * b) * apb_period_ns - 0.5) begin
            @(posedge clk_apb);
          end
          model.write_word(targets[b], pack_word(0, 0, 1, quantum), FIELD_ALL);
          ind_start(TARGET_WORD, 1, FIELD_ALL, slverr, cycles);
        end
        while ((phase_grants[starter] == 0 || core_cycle < start + 300) && core_cycle - start < 600) begin
          core_wait(1);
        end
        if (phase_grants[starter] != 1) begin
          fail($sformatf("consumer %0d granted %0d times after the sweep that its credits started, expected once",
                         starter, phase_grants[starter]));
        end

        // either order is allowed, and both must take effect
        foreach (targets[b]) begin
          read_word(targets[b], word);
          written_first = pack_word(sweep_deficit(0, 1, quantum), 0, 1, quantum);
          if (word === written_first) begin
            model.deficit[targets[b]] = word_deficit(written_first);
          end else if (word !== model.word(targets[b])) begin
            fail($sformatf("consumer %0d written during the sweep of its word reads %h (deficit %0d), expected deficit 0 or %0d",
                           targets[b], word, word_deficit(word), word_deficit(written_first)));
            model.deficit[targets[b]] = word_deficit(word);
          end
        end
      end
      write_flags(starter, 0);
      core_wait(20);
      check_counters();
    endtask

    task automatic run_sweep();
      setup_t       arith [$];
      setup_t       closed [$];
      setup_t       open [$];
      setup_t       wide [$];
      setup_t       returned [$];
      bit           starter [$];
      logic [63:0]  word;
      logic [63:0]  flags;
      logic [31:0]  value;
      int           weights [$];
      int           signed_consumer;
      int           pause;
      longint       total;
      longint       service_min;
      longint       service_max;
      longint       service;
      longint       target;
      bit           member [CONSUMER_SPAN];
      int           uniform [$];
      real          mean_small;
      real          mean_large;
      int           count_small;
      int           count_large;

      check_write_meets_sweep();

      // sweep arithmetic and cap
      arith.push_back(make_setup(consumer_at(0, 2, 3), 0, 1000, 3, 100, 1));
      arith.push_back(make_setup(consumer_at(1, 4, 6), -50, 1000, 2, 100, 1));
      arith.push_back(make_setup(consumer_at(2, 6, 9), 250, 0, 1, 100, 1));
      arith.push_back(make_setup(consumer_at(3, 8, 12), 150, -5, 1, 100, 1));
      arith.push_back(make_setup(consumer_at(1, 10, 1), 10, 100, 1, 50, 0));
      arith.push_back(make_setup(consumer_at(2, 11, 2), -1000, 500, 255, 65535, 1));
      arith.push_back(make_setup(consumer_at(3, 1, 0), 9000, 0, 255, 20, 1));
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          returned.push_back(make_setup(consumer_at(p, 7, 4 + b), 100, 0, 1, 1, 0));
          write_word(returned[$].consumer, pack_word(100, 0, 1, 1), FIELD_ALL);
        end
      end
      foreach (arith[k]) begin
        starter.push_back(arith[k].eligible && arith[k].credits > 0);
        arith[k].eligible = arith[k].eligible && !starter[k];
      end
      apply_setups(arith, 1000000);

      // Returns to every bank, to consumers that are not eligible, flow
      // before the sweep starts and until after it ends, so that returns meet
      // every pass of the sweep.
      for (int round = 0; round < 40; round++) begin
        foreach (returned[k]) begin
          push_completion(returned[k].consumer, 7);
        end
      end
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      foreach (arith[k]) begin
        if (starter[k]) begin
          write_flags(arith[k].consumer, 1);
          arith[k].eligible = 1;
        end
      end
      wait_sweeps(model.sweeps, 2000);
      wait_completions(1000);
      check_all(arith);
      check_all(returned);

      // a closed group keeps headroom while an open group runs out
      foreach (arith[k]) begin
        if (arith[k].eligible) begin
          write_flags(arith[k].consumer, 0);
          arith[k].eligible = 0;
        end
      end
      for (int q = 0; q < 4; q++) begin
        closed.push_back(make_setup(consumer_at(1, 9, q * 4 + 1), 1000000, 30000, 1, 100, 1));
      end
      weights = '{1, 1, 2, 2, 3, 3};
      foreach (weights[k]) begin
        open.push_back(make_setup(consumer_at(k % PARTS, 5, k * 2 + 1), 0, 30000, weights[k], 1000, 1));
      end
      foreach (closed[k]) begin
        write_word(closed[k].consumer, pack_word(closed[k].deficit, closed[k].credits, 1, 100), FIELD_ALL);
      end
      write_pool(group_of(closed[0].consumer), 0, 0);
      write_pool(group_of(closed[0].consumer), 1, 0);
      foreach (closed[k]) begin
        write_flags(closed[k].consumer, 1);
      end
      apply_setups(open, 1000000);
      core_wait(200);

      clear_phase();
      cost_mode        = COST_FIXED;
      cost_fixed       = 1000;
      cpl_returns      = 0;
      gnt_ready_pct    = 100;
      ev_valid_pct     = 100;
      ev_budget        = 36;
      grant_gap_max    = 0;
      last_grant_edge  = core_cycle;
      gap_watch        = 1;
      target           = events.granted_total + 36;
      ev_enable        = 1;
      wait_grants(target, 3000);
      gap_watch = 0;
      note($sformatf("three rounds of one group: longest gap between grants %0d cycles, %0d sweeps",
                     grant_gap_max, model.sweeps));
      if (grant_gap_max > 256) begin
        fail($sformatf("offers resume %0d cycles after the open group runs out", grant_gap_max));
      end
      foreach (open[k]) begin
        if (phase_grants[open[k].consumer] != 3 * weights[k]) begin
          fail($sformatf("consumer %0d of weight %0d granted %0d times in three rounds",
                         open[k].consumer, weights[k], phase_grants[open[k].consumer]));
        end
      end
      quiesce(500);
      wait_sweeps(model.sweeps, 2000);
      check_all(open);
      check_all(closed);

      // no sweep while every credit is spent and completions are withheld
      foreach (open[k]) begin
        write_word(open[k].consumer, pack_word(0, (k % 2 == 0) ? 0 : -100, 0, 0), FIELD_CREDITS);
      end
      total = model.sweeps;
      // three sweep lengths, so a wrong start would show
      pause = 600;
      core_wait(pause);
      reg_read(REG_SWEEP_COUNT, value);
      if (value != total) begin
        fail($sformatf("%0d sweeps while every credit was exhausted", value - total));
      end
      foreach (open[k]) begin
        check_consumer(open[k].consumer);
      end
      note($sformatf("deficits unchanged after %0d cycles without completions", pause));

      // returns bring the credits back and shares follow the weights
      foreach (open[k]) begin
        push_completion(open[k].consumer, 20000);
      end
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      core_wait(60);
      clear_phase();
      target    = events.granted_total + 36;
      ev_budget = 36;
      ev_enable = 1;
      wait_grants(target, 3000);
      foreach (open[k]) begin
        if (phase_grants[open[k].consumer] != 3 * weights[k]) begin
          fail($sformatf("after the pause consumer %0d of weight %0d granted %0d times in three rounds",
                         open[k].consumer, weights[k], phase_grants[open[k].consumer]));
        end
      end
      quiesce(500);
      wait_sweeps(model.sweeps, 2000);
      check_all(open);

      // signed credits
      foreach (open[k]) begin
        write_flags(open[k].consumer, 0);
      end
      signed_consumer = consumer_at(2, 7, 5);
      write_word(signed_consumer, pack_word(10000, 1, 1, 1), FIELD_ALL);
      write_pool(group_of(signed_consumer), 0, 1000000);
      write_pool(group_of(signed_consumer), 1, 0);
      write_flags(signed_consumer, 1);
      cost_mode  = COST_FIXED;
      cost_fixed = 4095;
      ev_budget  = 1;
      ev_enable  = 1;
      quiesce(200);
      read_word(signed_consumer, word);
      if (word_deficit(word) != 5905 || word_credits(word) != -4094) begin
        fail($sformatf("deficit 10000, credits 1, cost 4095 gives deficit %0d and credits %0d",
                       word_deficit(word), word_credits(word)));
      end
      read_flags(signed_consumer, flags);
      if (flags[7:4] != 0 || flags[9] != 0) begin
        fail($sformatf("negative credits leave class %0d and credits-positive %0b", flags[7:4], flags[9]));
      end
      check_consumer(signed_consumer);
      write_flags(signed_consumer, 0);

      // equal weights, 8 consumers in u_part1 and every consumer of u_part2
      for (int k = 0; k < 8; k++) begin
        wide.push_back(make_setup(consumer_at(1, 2 + k / 4, (k % 4) * 3), 1, 32001, 1, 1000, 1));
        uniform.push_back(wide[k].consumer);
      end
      for (int k = 0; k < CONSUMERS; k++) begin
        uniform.push_back(consumer_at(2, 0, 0) + k);
      end
      configure_uniform(uniform, pack_word(1, 32001, 1, 1000));

      clear_phase();
      total      = model.sweeps;
      cost_mode  = COST_RANGE;
      cost_low   = 500;
      cost_high  = 1500;
      target     = events.granted_total + 4 * uniform.size();
      ev_budget  = 4 * uniform.size();
      ev_enable  = 1;
      wait_grants(target, 6000);
      quiesce(500);
      wait_sweeps(model.sweeps, 2000);

      service_min = 64'sh7fffffffffffffff;
      service_max = -64'sh7fffffffffffffff;
      mean_small  = 0.0;
      mean_large  = 0.0;
      count_small = 0;
      count_large = 0;
      foreach (member[c]) begin
        member[c] = (part_of(c) == 2) && consumer_exists(c);
      end
      foreach (wide[k]) begin
        member[wide[k].consumer] = 1;
      end
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        if (member[c]) begin
          service = phase_service[c];
          if (service < service_min) begin
            service_min = service;
          end
          if (service > service_max) begin
            service_max = service;
          end
          if (part_of(c) == 1) begin
            mean_small += real'(service);
            count_small++;
          end else begin
            mean_large += real'(service);
            count_large++;
          end
        end
      end
      mean_small /= real'(count_small);
      mean_large /= real'(count_large);
      note($sformatf("%0d sweeps: service per consumer %0.0f in u_part1 (%0d consumers), %0.0f in u_part2 (%0d), range %0d to %0d",
                     model.sweeps - total, mean_small, count_small, mean_large, count_large, service_min, service_max));
      if (count_small != 8 || count_large != CONSUMERS) begin
        fail($sformatf("%0d and %0d consumers eligible, expected 8 and %0d", count_small, count_large, CONSUMERS));
      end
      if (service_max - service_min > 1000 + 2 * 1500) begin
        fail($sformatf("service per consumer ranges from %0d to %0d", service_min, service_max));
      end
      check_all(wide);
      for (int k = 0; k < GROUPS_PER_PART; k++) begin
        check_consumer(consumer_at(2, k, urand(GROUP_SIZE)));
      end
    endtask

    // ==========================================================================
    // Run: pool drain
    // ==========================================================================

    task automatic run_pool();
      setup_t list [$];
      setup_t second [$];
      setup_t spare [$];
      longint low;
      longint high;
      longint grants;
      longint start;
      real    grant_pct;
      real    cpl_pct;
      int     group;
      int     other;

      // credits for seven grants each, enough to overdraw the pool
      group = (PARTS - 1) * GROUP_STRIDE + 2;
      for (int q = 0; q < GROUP_SIZE; q++) begin
        list.push_back(make_setup(group * GROUP_SIZE + q, 4000000, 28000, 1, 1, 1));
      end
      foreach (list[k]) begin
        write_word(list[k].consumer, pack_word(4000000, 28000, 1, 1), FIELD_ALL);
      end
      write_pool(group, 0, 410500);
      write_pool(group, 1, 0);
      foreach (list[k]) begin
        write_flags(list[k].consumer, 1);
      end

      // drain at the full rate with the largest cost
      cost_mode  = COST_FIXED;
      cost_fixed = 4095;
      start_traffic(100, 100, 100, 0, 10);
      ev_budget   = 160;
      cpl_returns = 0;
      cpl_enable  = 0;
      start = core_cycle;
      while (model.grants == 0 && core_cycle - start < 300) begin
        core_wait(1);
      end
      measure(90, grant_pct, cpl_pct);
      if (window_grants != window_cycles) begin
        fail($sformatf("one pool drains with %0d grants in %0d cycles", window_grants, window_cycles));
      end
      core_wait(300);
      grants = model.grants;
      note($sformatf("pool of 410500 gives %0d grants of 4095", grants));
      // 101 grants close the half, and the open flag's latency lets two more through
      if (grants < 101 || grants > 103) begin
        fail($sformatf("pool of 410500 gives %0d grants of 4095, expected 101 to 103", grants));
      end
      if (events.size() == 0) begin
        fail("no events left waiting behind the closed group");
      end
      check_pool(group);

      // completions reopen the group for a few more grants
      for (int k = 0; k < 5; k++) begin
        push_completion(list[k].consumer, 4000);
      end
      cpl_enable = 1;
      core_wait(300);
      if (model.grants == grants) begin
        fail($sformatf("group %0d stays closed after completions of 20000", group));
      end
      check_pool(group);

      // Half 0 closed from the start, half 1 pays. Its 8,191 leaves 1 after
      // two grants, so two stale grants reach the bound exactly. The half is
      // written last, so that all eight consumers become candidates at once.
      other = group + 1;
      for (int q = 0; q < 8; q++) begin
        second.push_back(make_setup(other * GROUP_SIZE + q * 2, 4000000, 32767, 1, 1, 1));
      end
      foreach (second[k]) begin
        write_word(second[k].consumer, pack_word(4000000, 32767, 1, 1), FIELD_ALL);
      end
      write_pool(other, 0, 0);
      write_pool(other, 1, 0);
      foreach (second[k]) begin
        write_flags(second[k].consumer, 1);
      end
      write_pool(other, 1, 2 * COST_MAX + 1);
      core_wait(300);
      read_pool(other, 0, low);
      read_pool(other, 1, high);
      note($sformatf("group %0d halves after draining half 1: %0d and %0d", other, low, high));
      if (low != 0) begin
        fail($sformatf("closed half 0 of group %0d debited to %0d", other, low));
      end
      if (high > 0 || high < POOL_FLOOR) begin
        fail($sformatf("half 1 of group %0d ends at %0d", other, high));
      end
      check_pool(other);

      // an open group takes the rest of the queue
      for (int q = 0; q < 8; q++) begin
        spare.push_back(make_setup(consumer_at(0, 3, q * 2), 4000000, 20000, 1, 1, 1));
      end
      cpl_returns   = 1;
      cpl_enable    = 1;
      cpl_delay_max = 10;
      apply_setups(spare, 100000000);
      quiesce(2000);
      check_all(list);
      check_all(second);
      check_all(spare);

      // a completion saturates half 0 at the top of its range
      group = group_of(spare[0].consumer);
      write_pool(group, 0, POOL_MAX - 1000);
      push_completion(spare[0].consumer, 65535);
      cpl_enable = 1;
      wait_completions(50);
      core_wait(20);
      read_pool(group, 0, low);
      if (low != POOL_MAX) begin
        fail($sformatf("half 0 of group %0d at %0d takes a completion of 65535 to %0d", group, POOL_MAX - 1000, low));
      end
      check_pool(group);
      check_consumer(spare[0].consumer);
    endtask
    // ==========================================================================
    // Run: held class
    // ==========================================================================

    // Consumer A sits alone in u_part0 with class 5 while eight consumers of
    // class 14 in the other partitions take every grant of events of cost 0
    // to 7. A return of 30,000 lifts A to class 15, so A must be granted
    // within ORDER_RETURN cycles and ahead of class 14 from then on.
    task automatic run_held_class();
      setup_t list [$];
      int     held;
      int     consumer;
      int     rivals;
      longint accepted;
      longint first;

      held = consumer_at(0, 8, 4);
      list.push_back(make_setup(held, 4000000, 16 + urand(16), 1, 1, 1));
      for (int k = 0; k < 8; k++) begin
        consumer = consumer_at(1 + k % 3, (k * 5 + 2) % GROUPS_PER_PART, (k * 7 + 3) % GROUP_SIZE);
        list.push_back(make_setup(consumer, 4000000, 10000 + urand(4000), 1, 1, 1));
      end
      apply_setups(list, 100000000);
      foreach (list[k]) begin
        order_members.push_back(list[k].consumer);
        stand_from[list[k].consumer] = core_cycle + ORDER_RETURN;
      end

      cost_mode     = COST_RANGE;
      cost_low      = 0;
      cost_high     = 7;
      cpl_returns   = 0;
      cpl_enable    = 1;
      cpl_valid_pct = 100;
      gnt_ready_pct = 100;
      ev_valid_pct  = 100;
      ev_budget     = -1;
      order_watch   = 1;
      ev_enable     = 1;
      core_wait(400);
      note($sformatf("consumer %0d of class %0d granted %0d times beside eight consumers of class 14",
                     held, model.consumer_class(held), phase_grants[held]));

      // the return that lifts A to class 15
      clear_phase();
      push_completion(held, 30000);
      wait_completions(50);
      accepted = last_cpl_edge;
      while (phase_grants[held] == 0 && core_cycle - accepted < 600) begin
        core_wait(1);
      end
      rivals = 0;
      foreach (list[k]) begin
        if (list[k].consumer != held) begin
          rivals += phase_grants[list[k].consumer];
        end
      end
      first = (phase_grants[held] > 0) ? last_grant[held] : -1;
      note($sformatf("return of 30000 to consumer %0d accepted at cycle %0d, first grant at cycle %0d, %0d grants to class 14 before it",
                     held, accepted, first, rivals));
      if (first < 0 || first - accepted > ORDER_RETURN) begin
        fail($sformatf("consumer %0d of class %0d not granted within %0d cycles of its return (cycle %0d), while class 14 took %0d grants",
                       held, model.consumer_class(held), ORDER_RETURN, accepted, rivals));
      end

      // class 15 keeps its lead while its debits land
      clear_phase();
      core_wait(700);
      note($sformatf("consumer %0d of class %0d granted %0d times in 700 cycles, %0d grants out of class order",
                     held, model.consumer_class(held), phase_grants[held], order_faults));
      order_watch = 0;
      order_members.delete();
      quiesce(1000);
      check_all(list);
    endtask

    // ==========================================================================
    // Runs: full rate with the candidates in one subtree or one partition
    // ==========================================================================

    // grants held off until 512 events wait, then released
    task automatic fill_fifo();
      longint start;
      gnt_ready_pct = 0;
      ev_valid_pct  = 100;
      ev_budget     = -1;
      ev_enable     = 1;
      start = core_cycle;
      while (!(ev_valid && !ev_ready) && core_cycle - start < 2000) begin
        core_wait(1);
      end
      core_wait(4);
      if (ev_ready || events.size() < FIFO_DEPTH) begin
        fail($sformatf("ev_ready %0b with %0d events outstanding and grants held off", ev_ready, events.size()));
      end
      gnt_ready_pct = 100;
    endtask

    // Every grant's cost returns 2 to 12 cycles later, and completions to
    // consumers that do not exist fill the other cycles, so cpl_valid is 1
    // throughout. The window starts SETTLE cycles after the grants resume.
    task automatic full_port_window(input string what, input int part, input longint settle, input longint cycles);
      real    grant_pct;
      real    cpl_pct;
      longint bank_grants;
      longint share;

      for (int k = 0; k < 4; k++) begin
        filler.push_back(part * INDEX_SPAN + CONSUMERS + urand(INDEX_SPAN - CONSUMERS));
      end
      filler_amount = 1000;
      cost_mode     = COST_RANGE;
      cost_low      = 1;
      cost_high     = 4095;
      cpl_returns   = 1;
      cpl_delay_min = 2;
      cpl_delay_max = 12;
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      fill_fifo();
      core_wait(settle);
      cpl_stall_max = 0;
      clear_phase();
      measure(cycles, grant_pct, cpl_pct);
      bank_grants = 0;
      for (int b = 0; b < BANKS; b++) begin
        share = 0;
        for (int index = b; index < CONSUMERS; index += BANKS) begin
          share += phase_grants[part * INDEX_SPAN + index];
        end
        if (share > bank_grants) begin
          bank_grants = share;
        end
      end
      note($sformatf("%s: %0d grants and %0d completions in %0d cycles, cpl_ready low for at most %0d cycles, at most %0d grants on one bank",
                     what, window_grants, window_cpls, window_cycles, cpl_stall_max, bank_grants));
      if (window_grants != window_cycles || window_cpls != window_cycles || cpl_stall_max != 0) begin
        fail($sformatf("%s: %0d grants and %0d completions in %0d cycles, cpl_ready low for up to %0d cycles",
                       what, window_grants, window_cpls, window_cycles, cpl_stall_max));
      end
      filler.delete();
      filler_amount = 0;
      quiesce(2000);
    endtask

    // Seven candidates j, j + 16, ..., j + 96 of one partition share subtree j
    // and spread 3, 2 and 2 over the banks.
    task automatic run_one_subtree();
      setup_t list [$];
      int     parts [3];
      int     subtrees [3];

      parts    = '{1, 3, 0};
      subtrees = '{5, 10, 15};
      foreach (parts[r]) begin
        list.delete();
        for (int k = 0; k < 7; k++) begin
          list.push_back(make_setup(parts[r] * INDEX_SPAN + subtrees[r] + SUBTREES * k,
                                    4000000 + urand(1000), 20000, 1, 1, 1));
        end
        apply_setups(list, 100000000);
        full_port_window($sformatf("seven candidates in subtree %0d of u_part%0d", subtrees[r], parts[r]),
                         parts[r], 50, 3000);
        check_all(list);
        foreach (list[k]) begin
          write_flags(list[k].consumer, 0);
        end
      end
    endtask

    // Queues 0 and 1 of the 12 cores of one partition put a third of the
    // grants on each bank. A second set of 24 is drawn at random in another
    // partition, with no bank above half of them.
    task automatic run_one_part_cpl();
      setup_t list [$];
      bit     taken [CONSUMER_SPAN];
      int     per_bank [BANKS];
      int     part;
      int     consumer;

      for (int g = 0; g < GROUPS_PER_PART; g++) begin
        for (int q = 0; q < 2; q++) begin
          list.push_back(make_setup(consumer_at(2, g, q), 4000000 + urand(1000), 20000, 1, 1, 1));
        end
      end
      apply_setups(list, 100000000);
      full_port_window("queues 0 and 1 of every core of u_part2", 2, 50, 20000);
      check_all(list);
      foreach (list[k]) begin
        write_flags(list[k].consumer, 0);
      end

      part = (2 + 1 + urand(PARTS - 1)) % PARTS;
      foreach (taken[c]) begin
        taken[c] = 0;
      end
      foreach (per_bank[b]) begin
        per_bank[b] = 0;
      end
      list.delete();
      while (list.size() < 24) begin
        consumer = part * INDEX_SPAN + urand(CONSUMERS);
        if (!taken[consumer] && per_bank[bank_of(consumer)] < 12) begin
          taken[consumer] = 1;
          per_bank[bank_of(consumer)]++;
          list.push_back(make_setup(consumer, 4000000 + urand(1000), 20000, 1, 1, 1));
        end
      end
      apply_setups(list, 100000000);
      full_port_window($sformatf("24 random consumers of u_part%0d (%0d, %0d and %0d per bank)",
                                 part, per_bank[0], per_bank[1], per_bank[2]), part, 50, 20000);
      check_all(list);
    endtask

    // ==========================================================================
    // Run: sets of 24 at the full rate
    // ==========================================================================

    // per-bank counts of a set, as "7, 6 and 11"
    function automatic string bank_spread(int indices [$]);
      int    per_bank [BANKS];
      string text;
      foreach (per_bank[b]) begin
        per_bank[b] = 0;
      end
      foreach (indices[k]) begin
        per_bank[bank_of(indices[k])]++;
      end
      text = "";
      for (int b = 0; b < BANKS; b++) begin
        text = {text, $sformatf("%0d", per_bank[b]), (b == BANKS - 2) ? " and " : (b < BANKS - 2) ? ", " : ""};
      end
      return text;
    endfunction

    // 24 distinct indices of one partition. With a crowded bank, exactly 12
    // of them lie on it, otherwise no bank holds more than 11.
    function automatic void draw_set(output int indices [$], input int crowded);
      bit taken [INDEX_SPAN];
      int per_bank [BANKS];
      int index;
      foreach (taken[i]) begin
        taken[i] = 0;
      end
      foreach (per_bank[b]) begin
        per_bank[b] = 0;
      end
      indices.delete();
      while (crowded >= 0 && per_bank[crowded] < 12) begin
        index = crowded + BANKS * urand(BANK_DEPTH);
        if (!taken[index]) begin
          taken[index] = 1;
          per_bank[crowded]++;
          indices.push_back(index);
        end
      end
      while (indices.size() < 24) begin
        index = urand(CONSUMERS);
        if (!taken[index] && index % BANKS != crowded && per_bank[index % BANKS] < 11) begin
          taken[index] = 1;
          per_bank[index % BANKS]++;
          indices.push_back(index);
        end
      end
    endfunction

    // Eligible, open and near the deficit's maximum, with credits of 16,000
    // to 24,000, so that the credits set every class.
    task automatic rate_set(input string what, input int part, input int indices [$]);
      setup_t list [$];
      foreach (indices[k]) begin
        list.push_back(make_setup(part * INDEX_SPAN + indices[k], DEFICIT_MAX - urand(100000),
                                  16000 + urand(8001), 1, 1, 1));
      end
      apply_setups(list, 100000000);
      full_port_window($sformatf("%s of u_part%0d (%s per bank)", what, part, bank_spread(indices)),
                       part, 50, 20000);
      check_all(list);
      foreach (list[k]) begin
        write_flags(list[k].consumer, 0);
      end
    endtask

    // the two fixed sets, the first in part_a and the second in part_b
    task automatic rate_fixed_sets(input int part_a, input int part_b);
      int indices [$];

      indices = '{164, 101, 70, 158, 149, 180, 35, 171, 18, 125, 130, 121,
                  156, 179, 23, 14, 32, 15, 45, 127, 144, 52, 116, 82};
      rate_set("fixed set", part_a, indices);
      indices = '{108, 154, 5, 52, 58, 162, 183, 41, 107, 72, 56, 119,
                  42, 126, 166, 71, 77, 157, 92, 60, 109, 131, 116, 95};
      rate_set("fixed set", part_b, indices);
    endtask

    // Two fixed sets, then random sets in turn with no bank above 11 and with
    // 12 on one bank
    task automatic run_full_rate_sets();
      int indices [$];

      rate_fixed_sets(3, 0);
      for (int round = 0; round < 2 * RATE_SETS; round++) begin
        draw_set(indices, (round % 2 == 0) ? -1 : urand(BANKS));
        rate_set($sformatf("random set %0d", round), urand(PARTS), indices);
      end
    endtask

    // Both fixed sets in u_part0, the partition that the mutant check
    // changes, so that a change to the return queue's blocks shows as a
    // lost grant in the sign-off runs (single_part ends with it).
    task automatic run_full_rate_part0();
      rate_fixed_sets(0, 0);
    endtask

    // ==========================================================================
    // Run: equal classes across the rotation
    // ==========================================================================

    // Every consumer of u_part3 and 24 of u_part1 stand at class 15 and take
    // events of cost 0 from a full FIFO. The two partitions' offers are equal,
    // so the rank of the partitions alternates the grants between them, and
    // the offer of u_part3 that follows a take is never taken itself. Each
    // take of u_part3 must then follow the order of rot as that take found
    // it. Three passes of rot bring every change of its upper bits three times.
    task automatic run_tie_rotation();
      int     list [$];
      longint target;
      longint taken;

      for (int index = 0; index < CONSUMERS; index++) begin
        list.push_back(3 * INDEX_SPAN + index);
      end
      for (int k = 0; k < 24; k++) begin
        list.push_back(INDEX_SPAN + 7 * k);
      end
      configure_uniform(list, pack_word(8000001, 20000, 1, 1));

      tie_part = 3;
      for (int rotation = 0; rotation < INDEX_SPAN; rotation++) begin
        tie_rots[rotation] = 1;
      end
      tie_watch   = 1;
      cost_mode   = COST_ZERO;
      cpl_returns = 0;
      clear_phase();
      fill_fifo();
      target = events.granted_total + 6 * INDEX_SPAN;
      wait_grants(target, 8 * INDEX_SPAN);
      tie_watch = 0;

      taken = 0;
      for (int index = 0; index < CONSUMERS; index++) begin
        taken += phase_grants[3 * INDEX_SPAN + index];
      end
      note($sformatf("u_part3 took %0d of %0d grants of equal class beside u_part1", taken, 6 * INDEX_SPAN));
      if (taken < 3 * INDEX_SPAN) begin
        fail($sformatf("u_part3 took %0d grants, fewer than three passes of rot (%0d)", taken, 3 * INDEX_SPAN));
      end
      quiesce(2000);
      for (int k = 0; k < 8; k++) begin
        check_consumer(list[urand(list.size())]);
      end
      check_counters();
    endtask

    // ==========================================================================
    // Run: pool halves
    // ==========================================================================

    // One round on the pool of a group: the closed half is written first and
    // the open half last, then events of cost 4,095 wait at all times while
    // the halves are read over APB in turn. The halves may not fall below
    // POOL_FLOOR, so the cost outstanding against the pool stays within the
    // written sum less 2 x POOL_FLOOR. The round ends with the group idle and
    // both halves read.
    task automatic pool_round(input string what, input int group, input int open_half,
                              input longint open_value, input longint closed_value, input longint cycles);
      longint written;
      longint outstanding_max;
      longint lowest [2];
      longint value;
      longint granted;
      longint start;
      int     reads;
      bit     running;
      bit     reported;

      write_pool(group, 1 - open_half, closed_value);
      write_pool(group, open_half, open_value);
      written         = model.pool_sum(group);
      outstanding_max = 0;
      lowest          = '{open_half == 0 ? open_value : closed_value, open_half == 1 ? open_value : closed_value};
      granted         = model.grants;
      reads           = 0;
      reported        = 0;

      cost_mode     = COST_FIXED;
      cost_fixed    = COST_MAX;
      cpl_returns   = 1;
      cpl_delay_min = 40;
      cpl_delay_max = 120;
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      gnt_ready_pct = 100;
      ev_valid_pct  = 100;
      ev_budget     = 0;
      ev_enable     = 1;
      running       = 1;
      fork
        begin
          start = core_cycle;
          while (core_cycle - start < cycles) begin
            if (ev_budget == 0 && events.size() < 16) begin
              ev_budget = 16 - events.size();
            end
            if (written - model.pool_sum(group) > outstanding_max) begin
              outstanding_max = written - model.pool_sum(group);
            end
            if (model.pool_sum(group) < 2 * POOL_FLOOR && !reported) begin
              reported = 1;
              fail($sformatf("%s: cost of %0d outstanding against pool %0d, written %0d, beyond the bound of %0d",
                             what, written - model.pool_sum(group), group, written, written - 2 * POOL_FLOOR));
            end
            core_wait(1);
          end
          ev_budget = 0;
          running   = 0;
        end
        begin
          while (running) begin
            read_pool(group, reads % 2, value);
            if (value < lowest[reads % 2]) begin
              lowest[reads % 2] = value;
            end
            if (value < POOL_FLOOR) begin
              fail($sformatf("%s: half %0d of pool %0d reads %0d during traffic, below the bound of %0d",
                             what, reads % 2, group, value, POOL_FLOOR));
            end
            reads++;
          end
        end
      join

      // drain while the group reopens, then wait for the last returns
      start = core_cycle;
      while ((events.size() > 0 || ev_valid) && core_cycle - last_grant_edge < 400 && core_cycle - start < 4000) begin
        core_wait(1);
      end
      wait_completions(400);
      core_wait(40);
      note($sformatf("%s: %0d grants, at most %0d outstanding against %0d written (bound %0d), lowest halves read %0d and %0d in %0d reads",
                     what, model.grants - granted, outstanding_max, written, written - 2 * POOL_FLOOR,
                     lowest[0], lowest[1], reads));
      if (model.grants - granted < 3) begin
        fail($sformatf("%s: pool %0d opened for %0d grants only", what, group, model.grants - granted));
      end
      check_pool(group);

      // events that a closed group leaves behind go out on a large half 0
      if (events.size() > 0 || ev_valid) begin
        write_pool(group, 0, 1000000);
        quiesce(2000);
        check_pool(group);
      end
      ev_enable = 0;
    endtask

    // Twelve consumers of one group. Half 0 at 20,000 with half 1 at 0, then
    // half 0 at 1 to 4,000 with half 1 at -12,284 to -8,000, then the same
    // with the halves swapped. The first round of each pair starts at the
    // bound itself.
    task automatic run_pool_halves();
      setup_t list [$];
      int     group;

      group = GROUP_STRIDE + 6;
      for (int q = 0; q < 12; q++) begin
        list.push_back(make_setup(group * GROUP_SIZE + q, 8000000, 20000, 1, 1, 1));
      end
      apply_setups(list, 0);

      pool_round("half 0 at 20000, half 1 at 0", group, 0, 20000, 0, 3000);
      for (int round = 0; round < 3; round++) begin
        pool_round($sformatf("half 0 open, half 1 closed (round %0d)", round), group, 0,
                   1 + urand(4000), (round == 0) ? POOL_FLOOR : POOL_FLOOR + urand(4285), 800);
      end
      for (int round = 0; round < 3; round++) begin
        pool_round($sformatf("half 1 open, half 0 closed (round %0d)", round), group, 1,
                   1 + urand(4000), (round == 0) ? POOL_FLOOR : POOL_FLOOR + urand(4285), 800);
      end
      check_all(list);
    endtask

    // ==========================================================================
    // Run: core reset against the indirect response
    // ==========================================================================

    // One indirect access with rst_core_n falling a set time after its setup
    // edge. With width 0 the reset is held low until well after the answer;
    // otherwise it lasts width + 1 core cycles, give or take half a cycle,
    // which the APB side mostly does not see. The setup edge is the one after
    // which apb_psel rises, so the access phase starts one clk_apb cycle
    // later. The access must end with PSLVERR and IND_RDATA unchanged, or
    // without error and with its result in IND_RDATA. A decoy read before it
    // loads IND_RDATA with another value.
    task automatic cut_access(input string what, input int target, input int address, input bit write,
                              input logic [63:0] wdata, input logic [63:0] expected, input int decoy,
                              input real offset_ns, input int width, output bit slverr);
      logic [63:0] earlier;
      logic [63:0] later;
      logic [31:0] control;
      logic [31:0] rdata;
      bit          aborted;
      int          cycles;
      realtime     setup_ns;
      string       how;

      how = (width == 0) ? "cut" : "with a core reset";
      read_word(decoy, earlier);
      if (earlier !== model.word(decoy)) begin
        fail($sformatf("consumer %0d reads %h after a %score reset, expected %h",
                       decoy, earlier, (width == 0) ? "" : "short ", model.word(decoy)));
      end
      ind_prepare(address, wdata, write, write);

      control       = '0;
      control[1:0]  = target[1:0];
      control[4]    = write;
      control[11:8] = write ? FIELD_ALL : 4'b0000;
      fork
        begin
          apb_transfer(1, REG_IND_CTRL, control, IND_BOUND_APB + RESET_BOUND_APB, rdata, slverr, cycles, aborted);
        end
        begin
          wait (apb_in_access);
          setup_ns        = $realtime - APB_DRIVE_NS - apb_period_ns;
          core_fall_delay = setup_ns + offset_ns - $realtime;
          -> core_fall;
          if (width > 0) begin
            while (rst_core_n) begin
              @(posedge clk_core);
            end
            repeat (width) @(posedge clk_core);
            rst_core_n = 1'b1;
          end
        end
      join

      // a long reset stands while the answer is read
      if (width == 0) begin
        while (rst_core_n) begin
          @(posedge clk_apb);
        end
        repeat (20) @(posedge clk_apb);
      end else begin
        repeat (4) @(posedge clk_apb);
      end
      #(APB_DRIVE_NS);
      ind_result(later);
      rst_core_n = 1'b1;
      model.core_reset();
      if (slverr && later !== earlier) begin
        fail($sformatf("%s %s %0.1f ns after its setup edge ends with PSLVERR, but IND_RDATA changes from %h to %h",
                       what, how, offset_ns, earlier, later));
      end
      if (!slverr && later !== expected) begin
        fail($sformatf("%s %s %0.1f ns after its setup edge ends without PSLVERR, IND_RDATA %h, expected %h",
                       what, how, offset_ns, later, expected));
      end
      wait_core_ready();
    endtask

    task automatic run_reset_core_resp();
      int          reader;
      int          writer;
      int          decoy;
      int          group;
      logic [63:0] word;
      logic [63:0] old_word;
      logic [63:0] seen;
      logic [63:0] balance;
      real         offset_ns;
      bit          slverr;
      int          errors_seen [3];
      int          steps;

      // the reset is driven here alone
      core_reset_from = -1;
      core_reset_to   = -1;

      reader = consumer_at(1, 4, 7);
      writer = consumer_at(2, 9, 3);
      decoy  = consumer_at(3, 2, 12);
      group  = group_of(consumer_at(0, 5, 0));
      write_word(reader, pack_word(-1234567, 23456, 201, 40000), FIELD_ALL);
      write_word(writer, pack_word(7654321, -3210, 9, 777), FIELD_ALL);
      write_word(decoy, pack_word(1111111, 2222, 33, 4444), FIELD_ALL);
      write_pool(group, 0, 987654321);
      write_pool(group, 1, -12284);
      balance = {{32{1'b1}}, 32'hFFFF_D004};

      // an undisturbed access, for the time of its answer
      ind_prepare(reader, '0, 0, 0);
      fork
        ind_start(TARGET_WORD, 0, 4'b0000, slverr, steps);
        begin
          wait (apb_in_access);
          offset_ns = $realtime - APB_DRIVE_NS - apb_period_ns;
          do begin
            @(negedge clk_apb);
          end while (!apb_pready);
          note($sformatf("undisturbed word read completes %0.1f ns after its setup edge",
                         $realtime + apb_period_ns / 2.0 - offset_ns));
        end
      join

      errors_seen = '{0, 0, 0};
      steps       = 0;
      for (offset_ns = 15.0; offset_ns < 35.05; offset_ns += 0.3) begin
        cut_access("word read", TARGET_WORD, reader, 0, '0, model.word(reader), decoy, offset_ns, 0, slverr);
        errors_seen[0] += int'(slverr);

        word     = {$urandom, $urandom};
        old_word = model.word(writer);
        cut_access("word write", TARGET_WORD, writer, 1, word, word, decoy, offset_ns, 0, slverr);
        errors_seen[1] += int'(slverr);
        read_word(writer, seen);
        if (seen === word) begin
          model.write_word(writer, word, FIELD_ALL);
        end else if (slverr && seen === old_word) begin
          note($sformatf("word write cut %0.1f ns after its setup edge was not performed", offset_ns));
        end else begin
          fail($sformatf("word write of %h cut %0.1f ns after its setup edge (PSLVERR %0b) leaves %h, earlier %h",
                         word, offset_ns, slverr, seen, old_word));
          model.write_word(writer, seen, FIELD_ALL);
        end

        cut_access("pool read", TARGET_POOL, group | (1 << 12), 0, '0, balance, decoy, offset_ns, 0, slverr);
        errors_seen[2] += int'(slverr);
        steps++;
      end
      note($sformatf("%0d reset times from 15.0 ns: PSLVERR on %0d word reads, %0d word writes and %0d pool reads",
                     steps, errors_seen[0], errors_seen[1], errors_seen[2]));
      check_consumer(reader);
      check_consumer(writer);
      check_pool(group);
    endtask

    // ==========================================================================
    // Run: short core reset against the standing answer
    // ==========================================================================

    // The resets sweep the time from before the core part finishes to after
    // the answer, so that many of them hit while the acknowledge stands.
    task automatic run_reset_core_short();
      int          reader;
      int          writer;
      int          decoy;
      int          group;
      logic [63:0] word;
      logic [63:0] old_word;
      logic [63:0] seen;
      logic [63:0] balance;
      real         offset_ns;
      real         done_ns;
      bit          slverr;
      int          errors_seen [3];
      int          steps;
      int          width;

      // the reset is driven here alone
      core_reset_from = -1;
      core_reset_to   = -1;

      reader = consumer_at(2, 7, 5);
      writer = consumer_at(3, 1, 10);
      decoy  = consumer_at(1, 9, 2);
      group  = group_of(consumer_at(2, 3, 0));
      write_word(reader, pack_word(4321987, -777, 45, 12345), FIELD_ALL);
      write_word(writer, pack_word(-2468, 13579, 3, 999), FIELD_ALL);
      write_word(decoy, pack_word(5555555, 6666, 77, 8888), FIELD_ALL);
      write_pool(group, 0, -5000);
      write_pool(group, 1, 123456789);
      balance = {32'h0, 32'h075B_CD15};

      // an undisturbed access, for the time of its answer
      ind_prepare(reader, '0, 0, 0);
      fork
        ind_start(TARGET_WORD, 0, 4'b0000, slverr, steps);
        begin
          wait (apb_in_access);
          offset_ns = $realtime - APB_DRIVE_NS - apb_period_ns;
          do begin
            @(negedge clk_apb);
          end while (!apb_pready);
          done_ns = $realtime + apb_period_ns / 2.0 - offset_ns;
          note($sformatf("undisturbed word read completes %0.1f ns after its setup edge", done_ns));
        end
      join

      errors_seen = '{0, 0, 0};
      steps       = 0;
      for (offset_ns = done_ns - 28.0; offset_ns < done_ns + 1.05; offset_ns += 0.35) begin
        width = 1 + steps % 3;
        cut_access("word read", TARGET_WORD, reader, 0, '0, model.word(reader), decoy, offset_ns, width, slverr);
        errors_seen[0] += int'(slverr);

        word     = {$urandom, $urandom};
        old_word = model.word(writer);
        cut_access("word write", TARGET_WORD, writer, 1, word, word, decoy, offset_ns, width, slverr);
        errors_seen[1] += int'(slverr);
        read_word(writer, seen);
        if (seen === word) begin
          model.write_word(writer, word, FIELD_ALL);
        end else if (slverr && seen === old_word) begin
          note($sformatf("word write with a core reset %0.1f ns after its setup edge was not performed", offset_ns));
        end else begin
          fail($sformatf("word write of %h with a core reset %0.1f ns after its setup edge (PSLVERR %0b) leaves %h, earlier %h",
                         word, offset_ns, slverr, seen, old_word));
          model.write_word(writer, seen, FIELD_ALL);
        end

        cut_access("pool read", TARGET_POOL, group | (1 << 12), 0, '0, balance, decoy, offset_ns, width, slverr);
        errors_seen[2] += int'(slverr);
        steps++;
      end
      note($sformatf("%0d short core resets from %0.1f ns: PSLVERR on %0d word reads, %0d word writes and %0d pool reads",
                     steps, done_ns - 28.0, errors_seen[0], errors_seen[1], errors_seen[2]));

      // the flags stay 0 after a core reset until the word is written again
      write_word(writer, model.word(writer), FIELD_ALL);
      check_consumer(reader);
      check_consumer(writer);
      check_pool(group);
    endtask

    // ==========================================================================
    // Run: two APB resets in quick succession
    // ==========================================================================

    // Completions of one credit in every cycle keep the bank of the busy
    // consumer full, so that a word read A of it still runs in the core domain
    // when an APB reset cuts it. The first access after that reset, a write B
    // of zero deficit and weight to consumer 0 through the cleared IND_ADDR
    // and IND_WDATA, waits in the core domain until A is done, and a second
    // APB reset cuts it at a swept clk_apb edge. B is performed as written or
    // not at all.
    task automatic run_reset_apb_twice();
      int          busy;
      logic [63:0] original;
      logic [63:0] zeroed;
      logic [63:0] seen;
      logic [31:0] value;
      bit          slverr;
      int          cycles;
      bit          aborted;
      int          performed;
      int          trials;

      busy = consumer_at(1, 6, 9);
      write_word(busy, pack_word(300000, 100, 12, 500), FIELD_ALL);
      cpl_valid_pct = 100;
      cpl_enable    = 1;
      performed     = 0;
      trials        = 0;

      for (int cut = 1; cut <= 2; cut++) begin
        for (int hold = 1; hold <= 2; hold++) begin
          for (int second = 1; second <= 10; second++) begin
            for (int hold_second = 1; hold_second <= 2; hold_second++) begin
              original = pack_word(1000 + trials, 2000 + trials, 1 + trials % 200, 3000 + trials);
              zeroed   = original & 64'hFFFF_00FF_FF00_0000;
              write_word(0, original, FIELD_ALL);
              ind_prepare(busy, '0, 0, 0);
              filler.push_back(busy);
              filler_amount = 1;
              core_wait(20 + urand(4));

              // A, cut by the first reset
              fork
                begin
                  apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, IND_BOUND_APB, value, slverr, cycles, aborted);
                  if (!aborted) begin
                    fail("word read A finished before the first APB reset");
                  end
                end
                begin
                  wait (apb_in_access);
                  repeat (cut - 1) @(posedge clk_apb);
                  #(APB_DRIVE_NS);
                  rst_apb_n = 1'b0;
                  apb_abort = 1;
                end
              join
              apb_abort = 0;
              shadow_ok = 0;
              repeat (hold - 1) begin
                @(posedge clk_apb);
                #(APB_DRIVE_NS);
              end

              // B in the cycle in which the first reset ends, cut by the second
              rst_apb_n   = 1'b1;
              apb_free_at = $realtime;
              fork
                begin
                  apb_transfer(1, REG_IND_CTRL, 32'h0000_0510, IND_BOUND_APB, value, slverr, cycles, aborted);
                end
                begin
                  wait (apb_in_access);
                  repeat (second - 1) @(posedge clk_apb);
                  #(APB_DRIVE_NS);
                  rst_apb_n = 1'b0;
                  apb_abort = apb_in_access;
                  @(posedge clk_apb);
                  #(APB_DRIVE_NS);
                end
              join
              apb_abort = 0;
              repeat (hold_second - 1) begin
                @(posedge clk_apb);
                #(APB_DRIVE_NS);
              end
              filler.delete();
              filler_amount = 0;

              // The first access after the second reset starts one cycle
              // after the release. After a reset of one cycle, an answer that
              // the slave gives within its reset synchronizer's delay still
              // stands in an access phase that starts at once.
              rst_apb_n = 1'b1;
              @(posedge clk_apb);
              #(APB_DRIVE_NS);
              apb_free_at = $realtime;
              apb_transfer(0, REG_ID, 32'h0, REG_BOUND_APB, value, slverr, cycles, aborted);
              if (value !== ID_VALUE || slverr) begin
                fail($sformatf("first APB access after two APB resets reads %h with PSLVERR %0b", value, slverr));
              end
              foreach (CLEARED_REGS[i]) begin
                reg_read(CLEARED_REGS[i], value);
                if (value !== 32'h0) begin
                  fail($sformatf("register %h reads %h after two APB resets", CLEARED_REGS[i], value));
                end
              end
              shadow_addr = 0;
              shadow_lo   = 0;
              shadow_hi   = 0;
              shadow_ok   = 1;

              core_wait(60);
              read_word(0, seen);
              if (seen === zeroed) begin
                performed++;
                model.write_word(0, zeroed, FIELD_ALL);
              end else if (seen !== original) begin
                fail($sformatf("write B cut by an APB reset in clk_apb cycle %0d after its setup edge leaves consumer 0 at %h, expected %h or %h",
                               second, seen, original, zeroed));
                model.write_word(0, seen, FIELD_ALL);
              end
              trials++;
            end
          end
        end
      end
      note($sformatf("%0d pairs of APB resets: write B performed in %0d", trials, performed));
      core_wait(200);
      wait_completions(400);
      check_consumer(0);
      check_consumer(busy);
    endtask

    // ==========================================================================
    // Run: first access after a one-cycle APB reset
    // ==========================================================================

    // rst_apb_n falls offset_ns after the setup edge of a word read of the
    // consumer in IND_ADDR and rises one clk_apb period later. A word read of
    // consumer 0 starts at once, through IND_CTRL alone because the reset
    // clears IND_ADDR. It must be served as any other access. Only the first
    // few wrong answers are reported in full.
    task automatic first_after_reset(input int consumer, input real offset_ns, input bit report,
                                     output bit cut, output bit wrong);
      logic [63:0] word;
      logic [31:0] rdata;
      bit          slverr;
      int          cycles;
      bit          aborted;
      realtime     release_ns;

      ind_prepare(consumer, '0, 0, 0);
      fork
        apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, IND_BOUND_APB, rdata, slverr, cycles, cut);
        begin
          wait (apb_in_access);
          apb_fall_delay = offset_ns - APB_DRIVE_NS - apb_period_ns;
          release_ns     = $realtime + apb_fall_delay + apb_period_ns;
          -> apb_fall;
          #(apb_fall_delay + 0.01);
          apb_abort = apb_in_access;
        end
      join
      if (release_ns > $realtime) begin
        #(release_ns - $realtime);
      end
      apb_abort   = 0;
      shadow_addr = 0;
      shadow_lo   = 0;
      shadow_hi   = 0;
      shadow_ok   = 1;

      // the core part of a cut read can hold this one up to one access bound
      apb_free_at = $realtime;
      apb_transfer(1, REG_IND_CTRL, 32'h0000_0000, 2 * IND_BOUND_APB, rdata, slverr, cycles, aborted);
      ind_result(word);
      wrong = slverr || word !== model.word(0);
      if (wrong && report) begin
        fail($sformatf("word read of consumer 0 after a one-cycle APB reset %0.2f ns after the setup edge of a read of consumer %0d: PSLVERR %0b, IND_RDATA %h, expected %h",
                       offset_ns, consumer, slverr, word, model.word(0)));
      end
    endtask

    // Two clock pairs at 3.5 core periods per APB period. The reset is swept
    // in steps of a fortieth of an APB period from the access phase of the
    // first read to beyond its end.
    task automatic run_reset_apb_first();
      setup_t list [$];
      real    core_ns [2];
      real    apb_ns [2];
      int     cuts;
      int     wrongs;
      bit     cut;
      bit     wrong;

      small_set(list, 9, 0);
      apply_setups(list, 100000000);
      write_word(0, pack_word(-2345678, 4321, 87, 6543), FIELD_ALL);

      // low costs, so that no deficit runs out and no sweep starts
      cost_mode = COST_RANGE;
      cost_low  = 0;
      cost_high = 63;
      start_traffic(90, 80, 90, 0, 30);

      core_ns = '{1.429, 12.5};
      apb_ns  = '{5.0, 43.75};
      foreach (core_ns[pair]) begin
        // clk_apb slows first, so that it never runs below three core periods
        apb_period_ns = apb_ns[pair];
        repeat (2) @(posedge clk_apb);
        core_period_ns = core_ns[pair];
        core_wait(40);

        cuts   = 0;
        wrongs = 0;
        for (int step = 0; step < RESET_STEPS; step++) begin
          first_after_reset(list[4].consumer, apb_period_ns * (1.25 + real'(step) / 40.0), wrongs < 4, cut, wrong);
          cuts   += int'(cut);
          wrongs += int'(wrong);
        end
        note($sformatf("clk_core %0.3f ns, clk_apb %0.3f ns: %0d one-cycle APB resets, %0d of them during the first read",
                       core_period_ns, apb_period_ns, RESET_STEPS, cuts));
        if (wrongs > 0) begin
          fail($sformatf("clk_core %0.3f ns, clk_apb %0.3f ns: %0d of %0d word reads after a one-cycle APB reset not served normally",
                         core_period_ns, apb_period_ns, wrongs, RESET_STEPS));
        end
      end
      quiesce(2000);
      check_all(list);
      check_consumer(0);
    endtask

  endclass

  esch_bench bench = new();

  // ==========================================================================
  // Drive processes
  // ==========================================================================

  // Every domain is driven and then sampled at the falling edge, which saves
  // a separate drive time in every cycle of a run. The monitor records the
  // inputs just driven, which the next rising edge takes in, and the bench's
  // waits end shortly after the falling edge.
  initial begin
    forever begin
      @(negedge clk_core);
      bench.core_drive();
      rst_core_n   = bench.rst_core_n;
      ev_valid     = bench.ev_valid;
      ev_data      = bench.ev_data;
      cpl_valid    = bench.cpl_valid;
      cpl_consumer = bench.cpl_consumer;
      cpl_credits  = bench.cpl_credits;
      gnt_ready    = bench.gnt_ready;
      test_mode    = bench.test_mode;
      bench.core_monitor();
      @(posedge clk_core);
      core_cycle++;
    end
  end

  initial begin
    forever begin
      @(negedge clk_fabric);
      bench.bus_drive();
      rst_fabric_n = bench.rst_fabric_n;
      bus_in       = bench.bus_in;
      bench.bus_monitor();
      @(posedge clk_fabric);
      fabric_cycle++;
    end
  end

  // A core reset at a time of its own, off the core clock's edges
  initial begin
    forever begin
      @(core_fall);
      #(core_fall_delay);
      bench.rst_core_n = 1'b0;
      rst_core_n       = 1'b0;
    end
  end

  // A one-cycle APB reset, off the APB clock's edges
  initial begin
    forever begin
      @(apb_fall);
      #(apb_fall_delay);
      bench.rst_apb_n = 1'b0;
      rst_apb_n       = 1'b0;
      #(apb_period_ns);
      bench.rst_apb_n = 1'b1;
      rst_apb_n       = 1'b1;
    end
  end

  // The APB tasks change their fields APB_DRIVE_NS after the rising edge,
  // and the ports follow at the falling edge. The reset check runs here too,
  // so that it sees the port after the copy.
  initial begin
    forever begin
      @(negedge clk_apb);
      rst_apb_n   = bench.rst_apb_n;
      apb_psel    = bench.apb_psel;
      apb_penable = bench.apb_penable;
      apb_pwrite  = bench.apb_pwrite;
      apb_paddr   = bench.apb_paddr;
      apb_pwdata  = bench.apb_pwdata;
      apb_rst_hist = {apb_rst_hist[14:0], rst_apb_n};
      if ((apb_rst_hist[3:0] == 4'b0000) || (apb_rst_hist[6:3] == 4'b0000)) begin
        if (apb_pready || apb_pslverr) begin
          bench.fail($sformatf("APB domain in reset but pready %0b pslverr %0b", apb_pready, apb_pslverr));
        end
      end
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    longint limit_ns;
    #0.01;
    void'($urandom(seed));
    case (test_name)
      "sustained", "virus": limit_ns = 400000;
      "sweep":              limit_ns = 300000;
      "one_part_cpl":       limit_ns = 200000;
      "full_rate_sets":     limit_ns = 800000;
      "full_rate_part0":    limit_ns = 200000;
      "single_part":        limit_ns = 250000;
      "reset_core_resp":    limit_ns = 400000;
      "reset_core_short":   limit_ns = 400000;
      "reset_apb_twice":    limit_ns = 300000;
      "reset_apb_first":    limit_ns = 1000000;
      default:              limit_ns = 150000;
    endcase
    fork
      begin
        #(limit_ns * 1.0ns);
        bench.fail($sformatf("watchdog: run %s still busy after %0d ns", test_name, limit_ns));
        bench.finish_bench();
      end
    join_none

    bench.start_up();
    bench.note($sformatf("run %s, clk_core period %0.3f ns, clk_apb period %0.3f ns, seed %0d", test_name,
                         core_period_ns, apb_period_ns, seed));
    case (test_name)
      "smoke":        bench.run_smoke();
      "sustained":    bench.run_sustained();
      "virus":        bench.run_virus();
      "reset_core":   bench.run_reset_core();
      "reset_fabric": bench.run_reset_fabric();
      "reset_apb":    bench.run_reset_apb();
      "backpressure": bench.run_backpressure();
      "single_part":  bench.run_single_part();
      "one_bank":     bench.run_one_bank();
      "config":       bench.run_config();
      "sweep":        bench.run_sweep();
      "pool":         bench.run_pool();
      "held_class":   bench.run_held_class();
      "one_subtree":  bench.run_one_subtree();
      "one_part_cpl": bench.run_one_part_cpl();
      "pool_halves":  bench.run_pool_halves();
      "full_rate_sets": bench.run_full_rate_sets();
      "full_rate_part0": bench.run_full_rate_part0();
      "tie_rotation": bench.run_tie_rotation();
      "reset_apb_first": bench.run_reset_apb_first();
      "reset_core_resp": bench.run_reset_core_resp();
      "reset_core_short": bench.run_reset_core_short();
      "reset_apb_twice": bench.run_reset_apb_twice();
      default:        bench.fail($sformatf("unknown run %s", test_name));
    endcase
    bench.note($sformatf("%0d grants, %0d completions, %0d sweeps, %0d indirect accesses (longest %0d clk_apb cycles)",
                   events.granted_total, model.completions, model.sweeps, ind_count, ind_cycles_max));
    bench.finish_bench();
  end

endmodule

