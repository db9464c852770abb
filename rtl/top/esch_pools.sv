// ============================================================================
// esch_pools.sv : tenant group credit pools in two banks
// ============================================================================

module esch_pools
  import esch_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // grant debit, from the pick
  input  logic                      grant_valid,
  input  logic [$clog2(GROUPS)-1:0] grant_group,
  input  logic [COST_W-1:0]         grant_cost,

  // completion credit, from the router
  input  logic                      cpl_valid,
  input  logic [$clog2(GROUPS)-1:0] cpl_group,
  input  logic [CREDIT_W-1:0]       cpl_credits,

  // indirect access
  input  logic                      access_start,
  input  logic                      access_write,
  input  logic [$clog2(GROUPS)-1:0] access_group,
  input  logic                      access_half,
  input  logic [31:0]               access_wdata,
  output logic                      access_rvalid,
  output logic [31:0]               access_rdata,

  // open flags and hold
  output logic [GROUPS-1:0]         group_open,
  output logic                      pool_hold
);

  localparam int GROUP_W   = $clog2(GROUPS);
  localparam int OPERAND_W = 33;
  localparam int WAIT_W    = 5;
  localparam int WAIT_HOLD = 15;

  localparam logic signed [OPERAND_W-1:0] BALANCE_MAX = 33'sh0_7fff_ffff;
  localparam logic signed [OPERAND_W-1:0] BALANCE_MIN = 33'sh1_8000_0000;

  // input stage
  logic                 grant_op;
  logic [GROUP_W-1:0]   grant_op_group;
  logic [COST_W-1:0]    grant_op_cost;
  logic                 cpl_op;
  logic [GROUP_W-1:0]   cpl_op_group;
  logic [CREDIT_W-1:0]  cpl_op_credits;
  logic                 grant_half;
  logic                 cpl_half;

  // access arbitration
  logic                 access_pending;
  logic [WAIT_W-1:0]    access_wait;
  logic [1:0]           access_issue;

  // open flags per half
  logic [1:0][GROUPS-1:0] half_open;

  // flags before the last update, half 1 for the assertions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             open_before_update;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_op       <= 1'b0;
      grant_op_group <= '0;
      grant_op_cost  <= '0;
      cpl_op         <= 1'b0;
      cpl_op_group   <= '0;
      cpl_op_credits <= '0;
    end else begin
      grant_op       <= grant_valid;
      grant_op_group <= grant_group;
      grant_op_cost  <= grant_cost;
      cpl_op         <= cpl_valid;
      cpl_op_group   <= cpl_group;
      cpl_op_credits <= cpl_credits;
    end
  end

  // A grant debits half 0 while it is open, else half 1 while it is open. A
  // grant that finds both closed was picked on a stale flag. It debits a half
  // that the pick saw open, half 0 if the last update of the group closed it,
  // so no half is debited more than three times after it was last seen open.
  // The completion of the same cycle takes the other bank, so the two never
  // meet on one bank.
  assign grant_half = ~half_open[0][grant_op_group]
                    & (half_open[1][grant_op_group] | ~open_before_update[0]);
  assign cpl_half   = grant_op & ~grant_half;

  // ---------------------------------------------------------------------------
  // Access arbitration
  // ---------------------------------------------------------------------------

  // An access takes a bank that no grant or completion uses. After 16 cycles
  // of waiting, pool_hold stops the pick and the router for one cycle, which
  // frees both banks in the cycle after.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_pending <= 1'b0;
      access_wait    <= '0;
      pool_hold      <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
        access_wait    <= '0;
      end else if (|access_issue) begin
        access_pending <= 1'b0;
      end else if (access_pending & (access_wait != '1)) begin
        access_wait <= access_wait + 1'b1;
      end
      pool_hold <= access_pending & ~(|access_issue) & (access_wait == WAIT_W'(WAIT_HOLD));
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pipelines
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // read stage
    logic                        grant_here;
    logic                        cpl_here;
    logic                        read_valid;
    logic [GROUP_W-1:0]          read_group;
    logic                        read_set;
    logic signed [OPERAND_W-1:0] read_operand;

    // update stage
    logic                        update_valid;
    logic                        update_access;
    logic [GROUP_W-1:0]          update_group;
    logic                        update_set;
    logic signed [OPERAND_W-1:0] update_operand;
    logic                        update_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORD_W-1:0]           bank_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [31:0]          old_balance;
    logic signed [OPERAND_W-1:0] sum;
    logic signed [31:0]          new_balance;

    // last write, for bypass
    logic                        last_valid;
    logic [GROUP_W-1:0]          last_group;
    logic signed [31:0]          last_balance;
    logic                        last_open;

    assign grant_here          = grant_op & (grant_half == 1'(bank));
    assign cpl_here            = cpl_op & (cpl_half == 1'(bank));
    assign access_issue[bank]  = access_pending & (access_half == 1'(bank)) & ~grant_here & ~cpl_here;

    // A read is an update by zero, so every operation writes its result back.
    always_comb begin
      read_valid   = 1'b1;
      read_set     = 1'b0;
      read_group   = access_group;
      read_operand = '0;
      if (grant_here) begin
        read_group   = grant_op_group;
        read_operand = -OPERAND_W'(grant_op_cost);
      end else if (cpl_here) begin
        read_group   = cpl_op_group;
        read_operand = OPERAND_W'(cpl_op_credits);
      end else if (access_issue[bank]) begin
        read_set     = access_write;
        read_operand = access_write ? OPERAND_W'(signed'(access_wdata)) : '0;
      end else begin
        read_valid   = 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        update_valid  <= 1'b0;
        update_access <= 1'b0;
      end else begin
        update_valid  <= read_valid;
        update_access <= access_issue[bank];
      end
    end

    esch_clock_gate u_update_gate (
      .clk     (clk_core),
      .enable  (read_valid | ~rst_core_n),
      .scan_en (scan_en),
      .gclk    (update_clk)
    );

    always_ff @(posedge update_clk) begin
      if (!rst_core_n) begin
        update_group   <= '0;
        update_set     <= 1'b0;
        update_operand <= '0;
      end else begin
        update_group   <= read_group;
        update_set     <= read_set;
        update_operand <= read_operand;
      end
    end

    // The macro returns the old word when it is written at the edge of the
    // read, so the last write is bypassed.
    assign old_balance = (last_valid & (last_group == update_group)) ? last_balance : signed'(bank_rdata[31:0]);
    assign sum         = OPERAND_W'(old_balance) + update_operand;

    always_comb begin
      if (update_set) begin
        new_balance = update_operand[31:0];
      end else if (sum > BALANCE_MAX) begin
        new_balance = BALANCE_MAX[31:0];
      end else if (sum < BALANCE_MIN) begin
        new_balance = BALANCE_MIN[31:0];
      end else begin
        new_balance = sum[31:0];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        last_valid   <= 1'b0;
        last_group   <= '0;
        last_balance <= '0;
        last_open    <= 1'b0;
      end else begin
        last_valid   <= update_valid;
        last_group   <= update_group;
        last_balance <= new_balance;
        last_open    <= half_open[bank][update_group];
      end
    end

    // The pick saw the flags of the cycle before. They differ from the
    // current ones only in the group that the last update wrote.
    assign open_before_update[bank] = last_valid & last_open & (last_group == grant_op_group);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        half_open[bank] <= '0;
      end else if (update_valid) begin
        half_open[bank][update_group] <= new_balance > 0;
      end
    end

    esch_ram_1r1w u_ram (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .ren       (read_valid),
      .raddr     (read_group),
      .rdata     (bank_rdata),
      .wen       (update_valid),
      .waddr     (update_group),
      .wdata     ({32'd0, new_balance})
    );
  end

  // ---------------------------------------------------------------------------
  // Access result and open flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_rvalid <= 1'b0;
      access_rdata  <= '0;
    end else begin
      access_rvalid <= g_bank[0].update_access | g_bank[1].update_access;
      if (g_bank[1].update_access) begin
        access_rdata <= g_bank[1].new_balance;
      end else if (g_bank[0].update_access) begin
        access_rdata <= g_bank[0].new_balance;
      end
    end
  end

  assign group_open = half_open[0] | half_open[1];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start once rst_core_n has been seen low at a clock edge. The
  // initial statement clears the flag after the simulator's random start.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every grant was picked with its group open
  logic [1:0] pick_open;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pick_open
    assign pick_open[bank] = (g_bank[bank].last_valid && (g_bank[bank].last_group == grant_op_group))
                           ? g_bank[bank].last_open : half_open[bank][grant_op_group];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && reset_seen) begin
      assert (!grant_op || (|pick_open));
    end
  end

  // A debit lands at or above 1 - 3 x 4,095. Within two updates of a write to
  // the same half, two debits on the flag before the write can follow it, so
  // the bound there is the written value less 2 x 4,095 when that is lower.
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    localparam longint COST_MAX = 2 ** COST_W - 1;
    localparam longint FLOOR    = 1 - 3 * COST_MAX;

    logic               write_valid [1:2];
    logic [GROUP_W-1:0] write_group [1:2];
    longint             write_value [1:2];
    longint             bound;

    always_comb begin
      bound = FLOOR;
      for (int age = 2; age >= 1; age--) begin
        if (write_valid[age] && (write_group[age] == g_bank[bank].update_group)) begin
          bound = (write_value[age] - 2 * COST_MAX < FLOOR) ? write_value[age] - 2 * COST_MAX : FLOOR;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        write_valid[1] <= 1'b0;
        write_valid[2] <= 1'b0;
      end else begin
        write_valid[1] <= g_bank[bank].update_valid & g_bank[bank].update_set;
        write_group[1] <= g_bank[bank].update_group;
        write_value[1] <= longint'(signed'(g_bank[bank].update_operand[31:0]));
        write_valid[2] <= write_valid[1];
        write_group[2] <= write_group[1];
        write_value[2] <= write_value[1];
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core_n && reset_seen && g_bank[bank].update_valid && !g_bank[bank].update_set
          && (g_bank[bank].update_operand < 0)) begin
        assert (longint'(g_bank[bank].new_balance) >= bound)
          else $error("pool half %0d group %0d debited to %0d, below %0d",
                      bank, g_bank[bank].update_group, g_bank[bank].new_balance, bound);
      end
    end
  end
`endif

endmodule
