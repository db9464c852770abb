// ============================================================================
// esch_part_retq.sv : return queues, one per bank
// ============================================================================

module esch_part_retq
  import esch_pkg::*;
#(
  parameter int ENTRY_W = $clog2(BANK_DEPTH)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // partition port
  input  logic                                ret_valid,
  output logic                                ret_ready,
  input  logic [INDEX_W-1:0]                  ret_index,
  input  logic [CREDIT_W-1:0]                 ret_credits,

  // queue heads to the banks
  output logic [BANKS-1:0]                    head_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0]       head_entry,
  output logic [BANKS-1:0][CREDIT_W-1:0]      head_credits,
  input  logic [BANKS-1:0]                    head_issue,
  input  logic                                offer_valid,
  input  logic [BANKS-1:0]                    spare,

  // aged returns: keep debits off their bank
  output logic [BANKS-1:0]                    block,
  output logic [BANKS-1:0]                    late_next,
  output logic [BANKS-1:0]                    head_late_next
);

  localparam int SLOTS      = 8;
  localparam int SLOTS_LATE = 4;
  localparam int SLOT_W     = $clog2(SLOTS);
  localparam int AGE_W      = 3;
  localparam int AGE_BLOCK  = 3;
  localparam int AGE_LATE   = 6;
  localparam int REFUSALS   = 3;
  localparam int REFUSE_W   = $clog2(REFUSALS);
  localparam int BANK_W     = $clog2(BANKS);

  logic                accept;
  logic [BANK_W-1:0]   arrival_bank;
  logic                port_valid;
  logic [INDEX_W-1:0]  port_index;
  logic [CREDIT_W-1:0] port_credits;
  logic [BANK_W-1:0]   port_bank;
  logic [ENTRY_W-1:0]  port_entry;
  logic [BANKS-1:0]    room;
  logic [BANKS-1:0]    aged;
  logic [BANKS-1:0]    hold;
  logic [BANKS-1:0]    want;
  logic [BANKS-1:0]    cheap;
  logic [BANKS-1:0]    block_1;
  logic [BANKS-1:0]    settled_next;

  assign accept       = ret_valid & ret_ready;
  assign arrival_bank = BANK_W'(ret_index % INDEX_W'(BANKS));

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_index   <= '0;
      port_credits <= '0;
    end else begin
      port_valid   <= accept;
      port_index   <= ret_index;
      port_credits <= ret_credits;
    end
  end

  assign port_bank  = BANK_W'(port_index % INDEX_W'(BANKS));
  assign port_entry = ENTRY_W'(port_index / INDEX_W'(BANKS));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                                port_here;
    logic                                empty;
    logic                                direct;
    logic                                push;
    logic                                pop;
    logic [SLOT_W-1:0]                   write_slot;
    logic [SLOT_W-1:0]                   read_slot;
    logic [SLOTS-1:0]                    valid;
    logic [SLOTS-1:0][AGE_W-1:0]         age;
    logic [SLOTS-1:0][ENTRY_W-1:0]       entry;
    logic [SLOTS-1:0][CREDIT_W-1:0]      credits;
    logic [SLOTS-1:0]                    valid_next;
    logic [SLOTS-1:0][AGE_W-1:0]         age_next;
    logic [SLOTS-1:0]                    aged_next;
    logic [SLOTS-1:0]                    slot_late_next;
    logic [SLOTS-1:0]                    late_slot;
    logic [SLOTS-1:0]                    read_next_hot;
    logic [SLOT_W-1:0]                   read_next;
    logic                                overload;
    logic [SLOT_W:0]                     count_next;
    logic                                refused;
    logic                                starved;
    logic [REFUSE_W-1:0]                 refusals;

    // an empty queue hands the port register straight to the bank
    assign port_here = port_valid & (port_bank == BANK_W'(b));
    assign empty     = ~valid[read_slot];
    assign direct    = empty & port_here & head_issue[b];
    assign push      = port_here & ~direct;
    assign pop       = head_issue[b] & ~empty;

    // pointers
    assign read_next = !pop ? read_slot : (read_slot == SLOT_W'(SLOTS - 1)) ? '0 : read_slot + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        read_slot  <= '0;
      end else begin
        if (push) begin
          write_slot <= (write_slot == SLOT_W'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
        end
        if (pop) begin
          read_slot <= read_next;
        end
      end
    end

    // slot valid and waiting time, counted from the port register
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic                slot_clk;
      logic [ENTRY_W-1:0]  slot_entry;
      logic [CREDIT_W-1:0] slot_credits;

      always_comb begin
        valid_next[k] = valid[k];
        age_next[k]   = age[k];
        if (push && (write_slot == SLOT_W'(k))) begin
          valid_next[k] = 1'b1;
          age_next[k]   = AGE_W'(1);
        end else if (pop && (read_slot == SLOT_W'(k))) begin
          valid_next[k] = 1'b0;
          age_next[k]   = '0;
        end else if (valid[k] && (age[k] != '1)) begin
          age_next[k] = age[k] + 1'b1;
        end
      end

      assign aged_next[k] = valid_next[k] & (age_next[k] >= AGE_W'(AGE_BLOCK));
      assign slot_late_next[k] = valid_next[k] & (age_next[k] >= AGE_W'(AGE_LATE));
      assign read_next_hot[k]  = (read_next == SLOT_W'(k));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k]     <= 1'b0;
          age[k]       <= '0;
          late_slot[k] <= 1'b0;
        end else begin
          valid[k]     <= valid_next[k];
          age[k]       <= age_next[k];
          late_slot[k] <= slot_late_next[k];
        end
      end

      esch_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  ((push & (write_slot == SLOT_W'(k))) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          slot_entry   <= '0;
          slot_credits <= '0;
        end else begin
          slot_entry   <= port_entry;
          slot_credits <= port_credits;
        end
      end

      assign entry[k]   = slot_entry;
      assign credits[k] = slot_credits;
    end

`ifndef SYNTHESIS
    // Each return is picked within 8 cycles of its accepting edge, or 9 when
    // an aged configuration access takes its bank meanwhile, and reaches the
    // read address register a cycle later. waited is the wait of a slot's
    // return if it is picked in this cycle. The check starts once rst_n has
    // been seen low at a clock edge.
    logic reset_seen;
    int   waited [SLOTS];

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always @(posedge clk) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (rst_n && reset_seen && valid[k] && !(pop && read_slot == SLOT_W'(k))) begin
          assert (waited[k] < 9)
            else $error("return in bank %0d slot %0d not picked within 9 cycles", b, k);
        end
        if (push && write_slot == SLOT_W'(k)) begin
          waited[k] <= 2;
        end else if (valid[k]) begin
          waited[k] <= waited[k] + 1;
        end
      end
    end
`endif

    assign head_valid[b]   = ~empty | port_here;
    assign head_entry[b]   = empty ? port_entry : entry[read_slot];
    assign head_credits[b] = empty ? port_credits : credits[read_slot];

    // The return accepted now is pushed a cycle later, so room is kept for it.
    always_comb begin
      count_next = '0;
      for (int k = 0; k < SLOTS; k++) begin
        count_next = count_next + (SLOT_W+1)'(valid_next[k]);
      end
    end

    // head refused by the bank, cycles in a row
    assign refused = head_valid[b] & ~head_issue[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refusals <= '0;
      end else if (!refused) begin
        refusals <= '0;
      end else if (refusals != REFUSE_W'(REFUSALS - 1)) begin
        refusals <= refusals + 1'b1;
      end
    end

    assign starved = refused & (refusals == REFUSE_W'(REFUSALS - 1));
    assign aged[b] = |aged_next;

    // An aged return blocks its bank when the bank may take the one cheap
    // block, when its head has been refused REFUSALS cycles in a row, while
    // its bank is overloaded, or once a return is late. Without spare
    // candidates on other banks a block costs a grant whenever the one
    // candidate not yet masked sits on this bank, so such returns wait for a
    // free cycle until they are late.
    assign hold[b] = aged[b] & (cheap[b] | starved | overload | (|late_slot));

    // A late return has waited 7 cycles. A late return that cannot issue
    // makes the partition withhold its offer, so that no debit takes the bank
    // in the next cycle. A return behind a late head cannot issue, and the
    // head cannot while the take register holds a debit for its bank, which
    // the partition knows only late in the cycle before. These are worked
    // out a cycle ahead, so that the withheld offer comes from a register. A
    // block that has stood for 3 cycles already keeps the bank free.
    assign late_next[b]      = |(slot_late_next & ~read_next_hot) & ~settled_next[b];
    assign head_late_next[b] = slot_late_next[read_next] & ~settled_next[b];

    // A blocked bank that leaves its partition with nothing to offer is
    // overloaded with returns. Its queue then takes only half its slots
    // until it has drained, so that traffic confined to one bank still leaves
    // cycles for debits rather than turning every cycle into a return.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overload <= 1'b0;
      end else begin
        overload <= (hold[b] & ~offer_valid) | (overload & (count_next != '0));
      end
    end

    assign room[b] = (count_next + (SLOT_W+1)'(accept & (arrival_bank == BANK_W'(b))))
                   < (overload ? (SLOT_W+1)'(SLOTS_LATE) : (SLOT_W+1)'(SLOTS));
  end

  // One bank at a time gets a cheap block, which needs spare candidates on
  // other banks, because two banks blocked at once can leave too few
  // candidates to offer. A bank keeps its cheap block while it is aged and
  // spare, and the lowest bank wins when several ask in one cycle.
  assign want = aged & spare;

  for (genvar b = 0; b < BANKS; b++) begin : g_cheap
    logic others_blocked;
    logic lower_wants;

    assign others_blocked = |(block & ~(BANKS'(1) << b));
    assign lower_wants    = |(want & ((BANKS'(1) << b) - 1'b1));
    assign cheap[b]       = want[b] & (block[b] | (~others_blocked & ~lower_wants));
  end

  // The block acts on stage 1, whose entries reach the offer a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
      block     <= '0;
      block_1   <= '0;
    end else begin
      ret_ready <= &room;
      block     <= hold;
      block_1   <= block;
    end
  end

  assign settled_next = hold & block & block_1;

endmodule
