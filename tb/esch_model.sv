// ============================================================================
// esch_model.sv : reference model of consumers, pools and events
// ============================================================================

package esch_model;

  import esch_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // consumer and group numbers span the index field, so some do not exist
  localparam int     INDEX_SPAN     = 2 ** INDEX_W;
  localparam int     CONSUMER_SPAN  = PARTS * INDEX_SPAN;
  localparam int     CONSUMER_TOTAL = PARTS * CONSUMERS;
  localparam int     GROUP_TOTAL    = PARTS * GROUPS_PER_PART;
  localparam int     FIFO_DEPTH     = 512;
  localparam int     REOFFER_CYCLES = 7;
  localparam int     EVENT_LATENCY  = 4;
  localparam int     IND_BOUND_APB  = 24;
  localparam int     RESET_BOUND_APB = 8;

  localparam longint DEFICIT_MAX    = 64'sd8388607;
  localparam longint DEFICIT_MIN    = -64'sd8388608;
  localparam longint CREDITS_MAX    = 64'sd32767;
  localparam longint CREDITS_MIN    = -64'sd32768;
  localparam longint POOL_MAX       = 64'sd2147483647;
  localparam longint POOL_FLOOR     = 1 - 3 * 4095;
  localparam int     COST_MAX       = 4095;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID           = 16'h000;
  localparam logic [15:0] REG_STATUS       = 16'h004;
  localparam logic [15:0] REG_IND_ADDR     = 16'h010;
  localparam logic [15:0] REG_IND_CTRL     = 16'h014;
  localparam logic [15:0] REG_IND_WDATA_LO = 16'h018;
  localparam logic [15:0] REG_IND_WDATA_HI = 16'h01C;
  localparam logic [15:0] REG_IND_RDATA_LO = 16'h020;
  localparam logic [15:0] REG_IND_RDATA_HI = 16'h024;
  localparam logic [15:0] REG_GRANT_COUNT  = 16'h030;
  localparam logic [15:0] REG_CPL_COUNT    = 16'h034;
  localparam logic [15:0] REG_SWEEP_COUNT  = 16'h038;

  // registers that an APB reset clears
  localparam logic [15:0] CLEARED_REGS [5] = '{REG_IND_ADDR, REG_IND_WDATA_LO, REG_IND_WDATA_HI,
                                               REG_IND_RDATA_LO, REG_IND_RDATA_HI};

  localparam logic [31:0] ID_VALUE         = 32'h4553_4348;

  localparam int TARGET_WORD  = 0;
  localparam int TARGET_FLAGS = 1;
  localparam int TARGET_POOL  = 2;
  localparam int TARGET_BAD   = 3;

  localparam logic [3:0] FIELD_DEFICIT = 4'b0001;
  localparam logic [3:0] FIELD_CREDITS = 4'b0010;
  localparam logic [3:0] FIELD_WEIGHT  = 4'b0100;
  localparam logic [3:0] FIELD_QUANTUM = 4'b1000;
  localparam logic [3:0] FIELD_ALL     = 4'b1111;

  // ==========================================================================
  // Consumer numbering
  // ==========================================================================

  function automatic int part_of(int consumer);
    return consumer / INDEX_SPAN;
  endfunction

  function automatic int index_of(int consumer);
    return consumer % INDEX_SPAN;
  endfunction

  function automatic bit consumer_exists(int consumer);
    return consumer >= 0 && consumer < CONSUMER_SPAN && index_of(consumer) < CONSUMERS;
  endfunction

  function automatic int group_of(int consumer);
    return consumer / GROUP_SIZE;
  endfunction

  function automatic bit group_exists(int group);
    return group >= 0 && group < GROUPS && group % GROUP_STRIDE < GROUPS_PER_PART;
  endfunction

  function automatic int bank_of(int consumer);
    return index_of(consumer) % BANKS;
  endfunction

  function automatic int subtree_of(int consumer);
    return consumer % SUBTREES;
  endfunction

  // the n-th existing consumer and group, for loops over the whole block
  function automatic int consumer_number(int n);
    return (n / CONSUMERS) * INDEX_SPAN + n % CONSUMERS;
  endfunction

  function automatic int group_number(int n);
    return (n / GROUPS_PER_PART) * GROUP_STRIDE + n % GROUPS_PER_PART;
  endfunction

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // bit length of the smaller balance, 0 when it is not positive
  function automatic int headroom_class(longint deficit, longint credits);
    longint smaller;
    int     length;
    smaller = (deficit < credits) ? deficit : credits;
    length  = 0;
    while (smaller > 0) begin
      length++;
      smaller = smaller >>> 1;
    end
    return length;
  endfunction

  function automatic longint debit_deficit(longint deficit, int cost);
    return clamp(deficit - cost, DEFICIT_MIN, DEFICIT_MAX);
  endfunction

  function automatic longint debit_credits(longint credits, int cost);
    return clamp(credits - cost, CREDITS_MIN, CREDITS_MAX);
  endfunction

  function automatic longint return_credits(longint credits, int amount);
    return clamp(credits + amount, CREDITS_MIN, CREDITS_MAX);
  endfunction

  function automatic longint sweep_cap(int weight, int quantum);
    return clamp(2 * longint'(weight) * longint'(quantum), 0, DEFICIT_MAX);
  endfunction

  function automatic longint sweep_deficit(longint deficit, int weight, int quantum);
    longint raised;
    raised = clamp(deficit + longint'(weight) * longint'(quantum), DEFICIT_MIN, DEFICIT_MAX);
    if (raised > sweep_cap(weight, quantum)) begin
      raised = sweep_cap(weight, quantum);
    end
    return (raised > deficit) ? raised : deficit;
  endfunction

  // ==========================================================================
  // Consumer word packing
  // ==========================================================================

  function automatic logic [63:0] pack_word(longint deficit, longint credits, int weight, int quantum);
    logic [63:0] word;
    word[23:0]  = deficit[23:0];
    word[39:24] = credits[15:0];
    word[47:40] = weight[7:0];
    word[63:48] = quantum[15:0];
    return word;
  endfunction

  function automatic longint word_deficit(logic [63:0] word);
    logic signed [23:0] field;
    field = word[23:0];
    return longint'(field);
  endfunction

  function automatic longint word_credits(logic [63:0] word);
    logic signed [15:0] field;
    field = word[39:24];
    return longint'(field);
  endfunction

  function automatic int word_weight(logic [63:0] word);
    return int'(word[47:40]);
  endfunction

  function automatic int word_quantum(logic [63:0] word);
    return int'(word[63:48]);
  endfunction

  // ==========================================================================
  // Consumer and pool state
  // ==========================================================================

  // A completion credits half 1 when a grant uses half 0's bank in the same
  // cycle. The model cannot see that cycle, so a completion that lands near
  // a grant on half 0 may have gone to either half.
  localparam int NEAR_BEFORE = 4;
  localparam int NEAR_AFTER  = 12;

  typedef struct {
    int     group;
    longint amount;
    longint cycle;
    bit     near;
  } credit_entry;

  class esch_state;

    // consumer words and flags
    longint deficit      [CONSUMER_SPAN];
    longint credits      [CONSUMER_SPAN];
    int     weight       [CONSUMER_SPAN];
    int     quantum      [CONSUMER_SPAN];
    bit     known        [CONSUMER_SPAN];
    bit     eligible     [CONSUMER_SPAN];
    bit     cpos         [CONSUMER_SPAN];
    longint grace_until  [CONSUMER_SPAN];

    // pools: the sum of the halves is exact, the split is an estimate
    longint half         [GROUPS][2];
    bit     pool_known   [GROUPS];
    bit     pool_flagged [GROUPS];
    bit     split_exact  [GROUPS];
    longint flip_cycle   [GROUPS];
    longint closed_cycle [GROUPS];
    int     debit_half   [GROUPS];

    // credits that may sit in half 1 although the model put them in half 0
    longint half1_slack  [GROUPS];
    credit_entry credits_open [$];
    longint half0_grant_cycle;

    // sweep condition, kept incrementally
    bit     has_headroom [CONSUMER_SPAN];
    bit     has_credit   [CONSUMER_SPAN];
    int     headroom_count;
    int     credit_count;

    // counters as the block keeps them
    longint grants;
    longint completions;
    longint sweeps;

    function new();
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        deficit[c]      = 0;
        credits[c]      = 0;
        weight[c]       = 0;
        quantum[c]      = 0;
        known[c]        = 0;
        eligible[c]     = 0;
        cpos[c]         = 0;
        grace_until[c]  = -1;
        has_headroom[c] = 0;
        has_credit[c]   = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        half[g][0]      = 0;
        half[g][1]      = 0;
        pool_known[g]   = 0;
        pool_flagged[g] = 0;
        split_exact[g]  = 0;
        flip_cycle[g]   = -100;
        closed_cycle[g] = -100;
        debit_half[g]   = 0;
        half1_slack[g]  = 0;
      end
      half0_grant_cycle = -100;
      headroom_count = 0;
      credit_count   = 0;
      grants         = 0;
      completions    = 0;
      sweeps         = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Derived state
    // ------------------------------------------------------------------------

    function longint pool_sum(int group);
      return half[group][0] + half[group][1];
    endfunction

    // a group is open while either half is open
    function bit group_open(int group);
      return pool_known[group] && pool_flagged[group]
             && (half[group][0] > 0 || half[group][1] > 0 || half[group][1] + half1_slack[group] > 0);
    endfunction

    // completions far from every grant on half 0 went to half 0
    function void settle_credits(longint cycle);
      while (credits_open.size() > 0 && cycle - credits_open[0].cycle > NEAR_AFTER) begin
        if (!credits_open[0].near) begin
          half1_slack[credits_open[0].group] -= credits_open[0].amount;
        end
        void'(credits_open.pop_front());
      end
    endfunction

    // the split is known again after a write or a read of both halves
    function void pool_exact(int group);
      half1_slack[group] = 0;
      for (int k = credits_open.size() - 1; k >= 0; k--) begin
        if (credits_open[k].group == group) begin
          credits_open.delete(k);
        end
      end
    endfunction

    function int consumer_class(int consumer);
      return headroom_class(deficit[consumer], credits[consumer]);
    endfunction

    function logic [63:0] word(int consumer);
      return pack_word(deficit[consumer], credits[consumer], weight[consumer], quantum[consumer]);
    endfunction

    // the leaf takes credits-positive from every bank write of the word
    function void word_written(int consumer);
      cpos[consumer] = (credits[consumer] > 0);
    endfunction

    function void refresh(int consumer);
      bit counted;
      bit headroom;
      bit credit;
      counted  = known[consumer] && eligible[consumer] && group_open(group_of(consumer));
      headroom = counted && (consumer_class(consumer) > 0);
      credit   = counted && (credits[consumer] > 0);
      headroom_count += int'(headroom) - int'(has_headroom[consumer]);
      credit_count   += int'(credit) - int'(has_credit[consumer]);
      has_headroom[consumer] = headroom;
      has_credit[consumer]   = credit;
    endfunction

    function void refresh_group(int group);
      for (int q = 0; q < GROUP_SIZE; q++) begin
        refresh(group * GROUP_SIZE + q);
      end
    endfunction

    // A sweep starts once no counted consumer has headroom and one has credits.
    // The runs keep returns and writes away from that moment, so the block
    // and the model see the same condition.
    function bit sweep_if_due();
      if (headroom_count != 0 || credit_count == 0) begin
        return 0;
      end
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        if (known[c]) begin
          deficit[c] = sweep_deficit(deficit[c], weight[c], quantum[c]);
          word_written(c);
        end
      end
      sweeps++;
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        refresh(c);
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void write_word(int consumer, logic [63:0] value, logic [3:0] fields);
      if (fields[0]) begin
        deficit[consumer] = word_deficit(value);
      end
      if (fields[1]) begin
        credits[consumer] = word_credits(value);
      end
      if (fields[2]) begin
        weight[consumer] = word_weight(value);
      end
      if (fields[3]) begin
        quantum[consumer] = word_quantum(value);
      end
      if (fields == FIELD_ALL) begin
        known[consumer] = 1;
      end
      word_written(consumer);
      refresh(consumer);
      void'(sweep_if_due());
    endfunction

    function void set_eligible(int consumer);
      eligible[consumer] = 1;
      word_written(consumer);
      refresh(consumer);
      void'(sweep_if_due());
    endfunction

    // a grant picked before the write took effect may still appear until then
    function void clear_eligible(int consumer, longint grace);
      eligible[consumer]    = 0;
      grace_until[consumer] = grace;
      word_written(consumer);
      refresh(consumer);
      void'(sweep_if_due());
    endfunction

    function void write_pool(int group, int which, longint value, longint cycle);
      bit was_open;
      was_open            = group_open(group);
      half[group][which]  = value;
      pool_known[group]   = 1;
      pool_flagged[group] = 1;
      split_exact[group]  = 1;
      pool_exact(group);
      flip_cycle[group]   = cycle;
      if (was_open && !group_open(group)) begin
        closed_cycle[group] = cycle;
      end
      refresh_group(group);
      void'(sweep_if_due());
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: flags, counters and open flags clear, SRAM contents stay
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int c = 0; c < CONSUMER_SPAN; c++) begin
        eligible[c]    = 0;
        cpos[c]        = 0;
        grace_until[c] = -1;
        refresh(c);
      end
      for (int g = 0; g < GROUPS; g++) begin
        pool_flagged[g] = 0;
        refresh_group(g);
      end
      grants      = 0;
      completions = 0;
      sweeps      = 0;
    endfunction

    // words and pools that traffic may have changed while the reset hit
    function void forget_consumer(int consumer);
      known[consumer] = 0;
      refresh(consumer);
    endfunction

    function void forget_pool(int group);
      pool_known[group]  = 0;
      split_exact[group] = 0;
      refresh_group(group);
    endfunction

    // ------------------------------------------------------------------------
    // Grants and completions
    // ------------------------------------------------------------------------

    // Returns an empty string when the grant is legal, else the reason.
    // The model applies returns when they are accepted, ahead of the block,
    // so its balances bound the block's from above.
    function string grant_problem(int consumer, longint cycle, int window);
      int group;
      group = group_of(consumer);
      settle_credits(cycle);
      if (!consumer_exists(consumer)) begin
        return "it does not exist";
      end
      if (!known[consumer]) begin
        return "its consumer word was never written";
      end
      if (!eligible[consumer] && cycle > grace_until[consumer]) begin
        return "it is not eligible";
      end
      if (!pool_known[group] || !pool_flagged[group]) begin
        return $sformatf("its group %0d has no written pool", group);
      end
      if (!group_open(group) && cycle > closed_cycle[group] + window) begin
        return $sformatf("its group %0d has been closed since cycle %0d (balance %0d)",
                         group, closed_cycle[group], pool_sum(group));
      end
      if (consumer_class(consumer) == 0) begin
        return $sformatf("its class is 0 (deficit %0d, credits %0d)", deficit[consumer], credits[consumer]);
      end
      return "";
    endfunction

    function void grant(int consumer, int cost, longint cycle);
      int  group;
      int  which;
      bit  was_open;
      group    = group_of(consumer);
      was_open = group_open(group);

      deficit[consumer] = debit_deficit(deficit[consumer], cost);
      credits[consumer] = debit_credits(credits[consumer], cost);
      word_written(consumer);

      // The half follows the open flags, which lag by three cycles: half 0
      // while it is open, else half 1 while it is open. A grant that finds
      // both closed was picked on a stale flag and takes the half of the
      // grant before it.
      if (half[group][0] > 0) begin
        which = 0;
      end else if (half[group][1] > 0) begin
        which = 1;
      end else begin
        which = debit_half[group];
      end
      debit_half[group] = which;
      settle_credits(cycle);
      if (which == 0) begin
        half0_grant_cycle = cycle;
        foreach (credits_open[k]) begin
          if (cycle - credits_open[k].cycle <= NEAR_AFTER) begin
            credits_open[k].near = 1;
          end
        end
      end
      if (cycle - flip_cycle[group] <= 8) begin
        split_exact[group] = 0;
      end
      if (half[group][which] > 0 && half[group][which] - cost <= 0) begin
        flip_cycle[group] = cycle;
      end
      half[group][which] -= cost;
      pool_flagged[group] = 1;
      if (was_open && !group_open(group)) begin
        closed_cycle[group] = cycle;
      end

      grants++;
      refresh_group(group);
      void'(sweep_if_due());
    endfunction

    // a completion for a consumer that does not exist is only counted
    function void complete(int consumer, int amount, longint cycle);
      int group;
      bit was_open;
      completions++;
      if (!consumer_exists(consumer)) begin
        return;
      end
      group    = group_of(consumer);
      settle_credits(cycle);
      was_open = group_open(group);

      credits[consumer] = return_credits(credits[consumer], amount);
      word_written(consumer);

      // the half taken depends on grants inside the block in the same cycle
      if (half[group][0] <= 0 && half[group][0] + amount > 0) begin
        flip_cycle[group] = cycle;
      end
      half[group][0] = clamp(half[group][0] + amount, -POOL_MAX - 1, POOL_MAX);
      half1_slack[group] += amount;
      credits_open.push_back('{group, amount, cycle, cycle - half0_grant_cycle <= NEAR_BEFORE});
      split_exact[group]  = 0;
      pool_flagged[group] = 1;
      if (was_open && !group_open(group)) begin
        closed_cycle[group] = cycle;
      end

      refresh_group(group);
      void'(sweep_if_due());
    endfunction

  endclass

  // ==========================================================================
  // Ingress events in acceptance order
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    longint       accepted;
  } event_entry;

  class event_queue;

    event_entry entries [$];
    longint     accepted_total;
    longint     granted_total;

    function new();
      accepted_total = 0;
      granted_total  = 0;
    endfunction

    function void accept(logic [127:0] data, longint cycle);
      event_entry entry;
      entry.data     = data;
      entry.accepted = cycle;
      entries.push_back(entry);
      accepted_total++;
    endfunction

    // The grant must carry the oldest event. When it carries a younger one,
    // the older ones are dropped as lost so that one fault is reported once.
    // An event that is not outstanding at all leaves the queue as it is.
    function bit take(logic [127:0] data, output event_entry entry, output int lost);
      lost = -1;
      for (int k = 0; k < entries.size(); k++) begin
        if (entries[k].data == data) begin
          lost = k;
          break;
        end
      end
      if (lost < 0) begin
        return 0;
      end
      repeat (lost) begin
        void'(entries.pop_front());
      end
      entry = entries.pop_front();
      granted_total++;
      return 1;
    endfunction

    function int size();
      return entries.size();
    endfunction

    function void flush();
      entries.delete();
    endfunction

  endclass

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // One record for every kit clock gate, filled by the watcher that the
  // project's gate runs bind into the cell. The watcher copies its count into
  // the record only on gate_sample, which keeps the count cheap.
  class gate_record;
    string  name;
    longint pulses;

    function new(string path);
      name   = path;
      pulses = 0;
    endfunction
  endclass

  gate_record gates [$];
  event       gate_sample;

  // last rising edge of any bench clock, as no two of them rise together
  realtime    last_rise = -1.0;

endpackage
