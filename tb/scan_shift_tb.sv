// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int WIDTH      = 4,
  parameter int MAX_CYCLES = 4096
);

  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  scan_shift_dut #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------------

  int              length     [WIDTH];
  logic [8*32-1:0] clock_name [WIDTH];
  logic [8*32-1:0] source     [WIDTH];
  bit              listed     [WIDTH];
  int              longest;

  task automatic read_table(input string file);
    int              fd;
    int              bit_index;
    int              chain_length;
    logic [8*32-1:0] clock_text;
    logic [8*32-1:0] source_text;
    int              fields;

    fd = $fopen(file, "r");
    if (fd == 0) begin
      $display("SCAN SHIFT FAIL: cannot open chain table %0s", file);
      $finish;
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %s %s\n", bit_index, chain_length, clock_text, source_text);
      if (fields == 4 && bit_index >= 0 && bit_index < WIDTH && chain_length > 0 && !listed[bit_index]) begin
        listed[bit_index]     = 1'b1;
        length[bit_index]     = chain_length;
        clock_name[bit_index] = clock_text;
        source[bit_index]     = source_text;
      end else if (fields > 0 || !$feof(fd)) begin
        $display("SCAN SHIFT FAIL: bad chain table line %0d %0d", bit_index, chain_length);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  // one xorshift stream per scan input, seeded by its bit
  logic stream   [WIDTH * MAX_CYCLES];
  logic observed [WIDTH * MAX_CYCLES];

  task automatic make_streams(input int cycles);
    logic [31:0] state;
    for (int chain = 0; chain < WIDTH; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain * MAX_CYCLES + cycle] = state[0];
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // the bit driven at cycle n leaves a chain of length L at cycle n + L,
  // inverted when L is odd
  function automatic int mismatches(int chain, int delay, logic invert, int pattern_length, int cycles);
    int count = 0;
    for (int cycle = 0; cycle < pattern_length && cycle + delay < cycles; cycle++) begin
      if (observed[chain * MAX_CYCLES + cycle + delay] !== (stream[chain * MAX_CYCLES + cycle] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_mismatch(int chain, int delay, logic invert, int pattern_length);
    for (int cycle = 0; cycle < pattern_length; cycle++) begin
      if (observed[chain * MAX_CYCLES + cycle + delay] !== (stream[chain * MAX_CYCLES + cycle] ^ invert)) begin
        return cycle + delay;
      end
    end
    return -1;
  endfunction

  // shortest delay and parity that reproduce the whole pattern, if any
  task automatic find_length(input int chain, input int pattern_length, input int cycles,
                             output int delay_found, output logic invert_found);
    delay_found  = -1;
    invert_found = 1'b0;
    for (int delay = 0; delay + pattern_length <= cycles && delay_found < 0; delay++) begin
      for (int parity = 0; parity < 2 && delay_found < 0; parity++) begin
        if (mismatches(chain, delay, parity[0], pattern_length, cycles) == 0) begin
          delay_found  = delay;
          invert_found = parity[0];
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  initial begin
    string table_file;
    int    pattern_length;
    int    cycles;
    int    failures;
    int    count;
    int    delay;
    logic  invert;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    read_table(table_file);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (listed[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest == 0) begin
      $display("SCAN SHIFT FAIL: chain table lists no chain");
      $finish;
    end

    // the pattern is longer than every chain, so a single offset matches it
    pattern_length = longest + 64;
    cycles         = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed MAX_CYCLES %0d", cycles, MAX_CYCLES);
      $finish;
    end
    make_streams(cycles);
    $display("scan_shift: %0d chains, pattern of %0d bits, %0d shift cycles", WIDTH, pattern_length, cycles);

    // reset with scan_en and test_mode already high
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        observed[chain * MAX_CYCLES + cycle] = scan_out[chain];
        scan_in[chain] = stream[chain * MAX_CYCLES + cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain]) begin
        $display("scan_shift: chain %2d not in the chain table FAIL", chain);
        failures++;
        continue;
      end
      count = mismatches(chain, length[chain], length[chain][0], pattern_length, cycles);
      if (count == 0) begin
        $display("scan_shift: chain %2d %-10s %-14s length %4d pass", chain, clock_name[chain], source[chain], length[chain]);
      end else begin
        failures++;
        find_length(chain, pattern_length, cycles, delay, invert);
        $display("scan_shift: chain %2d %-10s %-14s length %4d FAIL: %0d of %0d bits wrong, first at cycle %0d",
                 chain, clock_name[chain], source[chain], length[chain], count, pattern_length,
                 first_mismatch(chain, length[chain], length[chain][0], pattern_length));
        if (delay >= 0) begin
          $display("scan_shift: chain %2d shifts as a chain of length %0d, %0s", chain, delay,
                   invert ? "inverted" : "not inverted");
        end else begin
          $display("scan_shift: chain %2d passes the pattern at no length", chain);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, WIDTH);
    end
    $finish;
  end

endmodule
