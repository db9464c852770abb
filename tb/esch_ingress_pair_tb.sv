// ============================================================================
// esch_ingress_pair_tb.sv : ingress FIFO beside a mutated copy
// ============================================================================

module esch_ingress_pair_tb;

  import esch_pkg::*;

  localparam int TEST_MODE_QUIET  = 16;
  localparam int TEST_MODE_SETTLE = 4;

  logic               clk       = 1'b0;
  logic               rst_n     = 1'b0;
  logic               test_mode = 1'b0;
  logic               ev_valid  = 1'b0;
  logic [EVENT_W-1:0] ev_data   = '0;
  logic               pop_want  = 1'b0;
  logic               pop;

  logic               ev_ready_original;
  logic               head_valid_original;
  logic [EVENT_W-1:0] head_event_original;
  logic               ev_ready_mutant;
  logic               head_valid_mutant;
  logic [EVENT_W-1:0] head_event_mutant;

  int  seed       = 1;
  int  rounds     = 400;
  int  cycles     = 0;
  int  mismatches = 0;
  int  events     = 0;
  int  pops       = 0;
  int  toggles    = 0;
  bit  illegal    = 0;
  bit  ev_taken   = 0;
  bit  popped     = 0;

  always #5 clk = ~clk;

  assign pop = pop_want & head_valid_original;

  esch_ingress u_original (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready_original),
    .ev_data    (ev_data),
    .head_valid (head_valid_original),
    .head_event (head_event_original),
    .pop        (pop)
  );

  esch_ingress_mutant u_mutant (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready_mutant),
    .ev_data    (ev_data),
    .head_valid (head_valid_mutant),
    .head_event (head_event_mutant),
    .pop        (pop)
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Inputs change just after the rising edge, so at the falling edge every
  // output holds the value that the next rising edge samples.
  always @(negedge clk) begin
    cycles++;
    if ({ev_ready_original, head_valid_original, head_event_original}
        !== {ev_ready_mutant, head_valid_mutant, head_event_mutant}) begin
      if (mismatches < 5) begin
        $display("cycle %0d: ev_ready %b/%b head_valid %b/%b head_event %h/%h", cycles,
                 ev_ready_original, ev_ready_mutant, head_valid_original, head_valid_mutant,
                 head_event_original, head_event_mutant);
      end
      mismatches++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic cycle();
    @(negedge clk);
    ev_taken = ev_valid & ev_ready_original & rst_n;
    popped   = pop & rst_n;
    @(posedge clk);
    #1;
    events += ev_taken;
    pops   += popped;
    if (ev_taken || !rst_n) begin
      ev_valid = 1'b0;
    end
  endtask

  task automatic reset_pulse();
    rst_n    = 1'b0;
    ev_valid = 1'b0;
    repeat ($urandom_range(1, 4)) cycle();
    rst_n = 1'b1;
    cycle();
  endtask

  // a valid stays up with its data until the transfer
  task automatic traffic(int length, int event_percent, int pop_percent);
    repeat (length) begin
      if (!ev_valid && rst_n && $urandom_range(99) < event_percent) begin
        ev_valid = 1'b1;
        ev_data  = {$urandom, $urandom, $urandom, $urandom};
      end
      pop_want = $urandom_range(99) < pop_percent;
      // +illegal breaks the test_mode usage rule, as a bad input
      if (illegal && $urandom_range(99) < 3) begin
        test_mode = ~test_mode;
        toggles++;
      end
      if ($urandom_range(999) < 4) begin
        rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(99) < 40) begin
        rst_n = 1'b1;
      end
      cycle();
    end
  endtask

  // test_mode changes on an empty FIFO after quiet cycles, and the block
  // stays quiet after the change
  task automatic change_test_mode();
    rst_n    = 1'b1;
    pop_want = 1'b1;
    while (ev_valid) begin
      cycle();
    end
    repeat (TEST_MODE_QUIET + $urandom_range(1, 8)) cycle();
    while (head_valid_original) begin
      cycle();
    end
    test_mode = ~test_mode;
    toggles++;
    repeat (TEST_MODE_SETTLE + $urandom_range(1, 4)) cycle();
  endtask

  // no events while test_mode is 1, resets at random
  task automatic bypass_window();
    change_test_mode();
    repeat ($urandom_range(5, 60)) begin
      pop_want = $urandom_range(1);
      if ($urandom_range(99) < 5) begin
        reset_pulse();
      end else begin
        cycle();
      end
    end
    change_test_mode();
  endtask

  initial begin
    illegal = $test$plusargs("illegal");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();

    repeat (rounds) begin
      case ($urandom_range(4))
        0: traffic(200, 60, 50);
        1: traffic(100, 90, 10);
        2: traffic(100, 20, 90);
        3: if (illegal) traffic(50, 50, 50); else bypass_window();
        4: reset_pulse();
      endcase
    end

    $display("PAIR cycles %0d mismatches %0d events %0d pops %0d test_mode changes %0d",
             cycles, mismatches, events, pops, toggles);
    $finish;
  end

endmodule
