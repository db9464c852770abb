// ============================================================================
// esch_part_bank.sv : consumer bank with read-modify-write pipeline
// ============================================================================

module esch_part_bank
  import esch_pkg::*;
#(
  parameter int ENTRY_W = $clog2(BANK_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // debit from the take register
  input  logic                debit_req,
  input  logic [ENTRY_W-1:0]  debit_entry,
  input  logic [COST_W-1:0]   debit_cost,

  // return queue head
  input  logic                ret_req,
  input  logic [ENTRY_W-1:0]  ret_entry,
  input  logic [CREDIT_W-1:0] ret_credits,
  output logic                ret_issue,

  // configuration access
  input  logic                cfg_req,
  input  logic                cfg_aged,
  input  logic [1:0]          cfg_kind,
  input  logic [ENTRY_W-1:0]  cfg_entry,
  input  logic [3:0]          cfg_mask,
  input  logic [WORD_W-1:0]   cfg_wdata,
  output logic                cfg_issue,
  output logic                cfg_done,
  output logic [WORD_W-1:0]   cfg_word,

  // sweep
  input  logic                sweep_start,
  output logic                sweep_active,

  // write broadcast to the leaves
  output logic                bcast_valid,
  output logic [ENTRY_W-1:0]  bcast_entry,
  output logic [CLASS_W-1:0]  bcast_class,
  output logic                bcast_cpos,
  output logic                bcast_clear,
  output logic                bcast_set_eligible,
  output logic                bcast_eligible
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  localparam logic [2:0] OP_DEBIT  = 3'd0;
  localparam logic [2:0] OP_RETURN = 3'd1;
  localparam logic [2:0] OP_MUL    = 3'd2;
  localparam logic [2:0] OP_ADD    = 3'd3;
  localparam logic [2:0] OP_READ   = 3'd4;
  localparam logic [2:0] OP_WRITE  = 3'd5;
  localparam logic [2:0] OP_FLAGS  = 3'd6;

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;
  localparam logic [1:0] PHASE_READY = 2'd2;

  localparam logic [23:0] DEFICIT_MIN = 24'h80_0000;
  localparam logic [15:0] CREDIT_MIN  = 16'h8000;
  localparam logic [15:0] CREDIT_MAX  = 16'h7FFF;
  localparam logic [22:0] CAP_MAX     = 23'h7F_FFFF;

  // ---------------------------------------------------------------------------
  // Sweep sequencer
  // ---------------------------------------------------------------------------

  // Each entry takes two passes: the first reads weight and quantum for the
  // multiplier, the second adds the product. Configuration accesses to the
  // bank wait between the two so that the product stays current.
  logic               sweep_todo;
  logic [1:0]         sweep_phase;
  logic [ENTRY_W-1:0] sweep_entry;
  logic               sweep_hold;

  assign sweep_hold = (sweep_phase != PHASE_IDLE);

  // ---------------------------------------------------------------------------
  // Issue select
  // ---------------------------------------------------------------------------

  // above_x is set when a request of higher priority than x is present
  logic above_aged;
  logic above_return;
  logic above_mul;
  logic above_cfg;
  logic cfg_open;
  logic pick_add;
  logic pick_aged;
  logic pick_return;
  logic pick_mul;
  logic pick_cfg;
  logic pick_any;

  assign cfg_open     = cfg_req & ~sweep_hold;
  assign above_aged   = debit_req | (sweep_phase == PHASE_READY);
  assign above_return = above_aged | (cfg_open & cfg_aged);
  assign above_mul    = above_return | ret_req;
  assign above_cfg    = above_mul | (sweep_todo & ~sweep_hold);

  assign pick_add    = ~debit_req & (sweep_phase == PHASE_READY);
  assign pick_aged   = ~above_aged & cfg_open & cfg_aged;
  assign pick_return = ~above_return & ret_req;
  assign pick_mul    = ~above_mul & sweep_todo & ~sweep_hold;
  assign pick_cfg    = ~above_cfg & cfg_open;
  assign pick_any    = above_cfg | cfg_open;

  assign ret_issue = pick_return;
  assign cfg_issue = pick_aged | pick_cfg;

  logic [2:0]          issue_op;
  logic [ENTRY_W-1:0]  issue_entry;
  logic [CREDIT_W-1:0] issue_operand;

  always_comb begin
    issue_op      = OP_DEBIT;
    issue_entry   = debit_entry;
    issue_operand = CREDIT_W'(debit_cost);
    if (pick_add || pick_mul) begin
      issue_op    = pick_add ? OP_ADD : OP_MUL;
      issue_entry = sweep_entry;
    end else if (pick_return) begin
      issue_op      = OP_RETURN;
      issue_entry   = ret_entry;
      issue_operand = ret_credits;
    end else if (pick_aged || pick_cfg) begin
      issue_entry = cfg_entry;
      case (cfg_kind)
        KIND_READ:  issue_op = OP_READ;
        KIND_WRITE: issue_op = OP_WRITE;
        default:    issue_op = OP_FLAGS;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_todo  <= 1'b0;
      sweep_phase <= PHASE_IDLE;
      sweep_entry <= '0;
    end else begin
      if (sweep_start && !sweep_todo) begin
        sweep_todo <= 1'b1;
      end
      case (sweep_phase)
        PHASE_IDLE: begin
          if (pick_mul) begin
            sweep_phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          sweep_phase <= PHASE_READY;
        end
        default: begin
          if (pick_add) begin
            sweep_phase <= PHASE_IDLE;
            sweep_entry <= sweep_entry + 1'b1;
            if (sweep_entry == ENTRY_W'(BANK_DEPTH - 1)) begin
              sweep_todo <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // R stage: read address
  // ---------------------------------------------------------------------------

  logic                r_valid;
  logic [2:0]          r_op;
  logic [ENTRY_W-1:0]  r_entry;
  logic [CREDIT_W-1:0] r_operand;
  logic                r_clk;

  esch_clock_gate u_r_gate (
    .clk     (clk),
    .enable  (pick_any | ~rst_n),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= pick_any;
    end
  end

  always_ff @(posedge r_clk) begin
    if (!rst_n) begin
      r_op      <= OP_DEBIT;
      r_entry   <= '0;
      r_operand <= '0;
    end else begin
      r_op      <= issue_op;
      r_entry   <= issue_entry;
      r_operand <= issue_operand;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]  ram_rdata;
  logic               w_write;
  logic [ENTRY_W-1:0] w_entry;
  logic [WORD_W-1:0]  w_word;

  esch_ram_1r1w u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ren       (r_valid),
    .raddr     (r_entry),
    .rdata     (ram_rdata),
    .wen       (w_write),
    .waddr     (w_entry),
    .wdata     (w_word)
  );

  // ---------------------------------------------------------------------------
  // M stage: read data, bypass, update
  // ---------------------------------------------------------------------------

  logic                m_valid;
  logic [2:0]          m_op;
  logic [ENTRY_W-1:0]  m_entry;
  logic [CREDIT_W-1:0] m_operand;
  logic                m_hit_w;
  logic                m_hit_l;
  logic                m_clk;
  logic                m_write;

  assign m_write = m_valid & ((m_op == OP_DEBIT) | (m_op == OP_RETURN) | (m_op == OP_ADD) | (m_op == OP_WRITE));

  esch_clock_gate u_m_gate (
    .clk     (clk),
    .enable  (r_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (m_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  // The write at the edge of this read is not seen by the bank, so the
  // word written last cycle is kept in l_word for one more cycle. Both
  // bypass selects are compared a cycle early to keep the read data path short.
  always_ff @(posedge m_clk) begin
    if (!rst_n) begin
      m_op      <= OP_DEBIT;
      m_entry   <= '0;
      m_operand <= '0;
      m_hit_w   <= 1'b0;
      m_hit_l   <= 1'b0;
    end else begin
      m_op      <= r_op;
      m_entry   <= r_entry;
      m_operand <= r_operand;
      m_hit_w   <= m_write & (m_entry == r_entry);
      m_hit_l   <= w_write & (w_entry == r_entry);
    end
  end

  logic [WORD_W-1:0] l_word;
  logic [WORD_W-1:0] word;

  always_comb begin
    if (m_hit_w) begin
      word = w_word;
    end else if (m_hit_l) begin
      word = l_word;
    end else begin
      word = ram_rdata;
    end
  end

  logic signed [23:0] deficit;
  logic signed [15:0] credits;

  assign deficit = word[23:0];
  assign credits = word[39:24];

  // debit
  logic [24:0] deficit_debit;
  logic [16:0] credits_debit;
  logic [23:0] deficit_after_debit;
  logic [15:0] credits_after_debit;

  assign deficit_debit = {deficit[23], deficit} - {13'd0, m_operand[COST_W-1:0]};
  assign credits_debit = {credits[15], credits} - {5'd0, m_operand[COST_W-1:0]};

  assign deficit_after_debit = (deficit_debit[24:23] == 2'b10) ? DEFICIT_MIN : deficit_debit[23:0];
  assign credits_after_debit = (credits_debit[16:15] == 2'b10) ? CREDIT_MIN : credits_debit[15:0];

  // return
  logic [17:0] credits_return;
  logic [15:0] credits_after_return;

  assign credits_return       = {{2{credits[15]}}, credits} + {2'd0, m_operand};
  assign credits_after_return = (!credits_return[17] && (credits_return[16:15] != 2'b00))
                              ? CREDIT_MAX : credits_return[15:0];

  // sweep add
  logic [23:0]        sweep_product;
  logic [22:0]        sweep_cap;
  logic signed [25:0] sweep_margin;
  logic               deficit_keep;
  logic               deficit_clip;
  logic [23:0]        deficit_after_sweep;

  assign deficit_keep = $signed({deficit[23], deficit}) >= $signed({2'b00, sweep_cap});
  assign deficit_clip = $signed({{2{deficit[23]}}, deficit}) > sweep_margin;

  always_comb begin
    if (deficit_keep) begin
      deficit_after_sweep = deficit;
    end else if (deficit_clip) begin
      deficit_after_sweep = {1'b0, sweep_cap};
    end else begin
      deficit_after_sweep = deficit + sweep_product;
    end
  end

  // configuration field write
  logic [WORD_W-1:0] field_mask;

  assign field_mask = {{16{cfg_mask[3]}}, {8{cfg_mask[2]}}, {16{cfg_mask[1]}}, {24{cfg_mask[0]}}};

  logic [WORD_W-1:0] next_word;

  always_comb begin
    next_word = word;
    case (m_op)
      OP_DEBIT: begin
        next_word[23:0]  = deficit_after_debit;
        next_word[39:24] = credits_after_debit;
      end
      OP_RETURN: begin
        next_word[39:24] = credits_after_return;
      end
      OP_ADD: begin
        next_word[23:0] = deficit_after_sweep;
      end
      OP_WRITE: begin
        next_word = (word & ~field_mask) | (cfg_wdata & field_mask);
      end
      default: begin
        next_word = word;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sweep product
  // ---------------------------------------------------------------------------

  logic        mul_load;
  logic        product_load;
  logic [7:0]  sweep_weight;
  logic [15:0] sweep_quantum;
  logic        mul_clk;
  logic        product_clk;

  assign mul_load = m_valid & (m_op == OP_MUL);

  esch_clock_gate u_mul_gate (
    .clk     (clk),
    .enable  (mul_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    if (!rst_n) begin
      sweep_weight  <= '0;
      sweep_quantum <= '0;
    end else begin
      sweep_weight  <= word[47:40];
      sweep_quantum <= word[63:48];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_load <= 1'b0;
    end else begin
      product_load <= mul_load;
    end
  end

  esch_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  logic [23:0] product;
  logic        product_large;
  logic [22:0] cap;
  logic [25:0] margin;

  // The margin is cap - product. With the cap at its maximum of 2^23 - 1 that
  // difference is the inverted low bits of the product, so no subtractor is
  // needed.
  assign product       = sweep_weight * sweep_quantum;
  assign product_large = (product[23:22] != 2'b00);
  assign cap           = product_large ? CAP_MAX : {product[21:0], 1'b0};
  assign margin        = product_large ? {{3{product[23]}}, ~product[22:0]} : {2'b00, product};

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      sweep_product  <= '0;
      sweep_cap      <= '0;
      sweep_margin <= '0;
    end else begin
      sweep_product  <= product;
      sweep_cap      <= cap;
      sweep_margin <= margin;
    end
  end

  // ---------------------------------------------------------------------------
  // W stage: bank write and class
  // ---------------------------------------------------------------------------

  logic w_bcast;
  logic w_clear;
  logic w_flags;
  logic w_cfg;
  logic w_sweep;
  logic w_eligible;
  logic w_clk;

  esch_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (m_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_bcast <= 1'b0;
      w_clear <= 1'b0;
      w_flags <= 1'b0;
      w_cfg   <= 1'b0;
      w_sweep <= 1'b0;
    end else begin
      w_write <= m_write;
      w_bcast <= m_write | (m_valid & (m_op == OP_FLAGS));
      w_clear <= m_valid & (m_op == OP_DEBIT);
      w_flags <= m_valid & (m_op == OP_FLAGS);
      w_cfg   <= m_valid & ((m_op == OP_READ) | (m_op == OP_WRITE) | (m_op == OP_FLAGS));
      w_sweep <= m_valid & (m_op == OP_ADD);
    end
  end

  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      w_entry    <= '0;
      w_word     <= '0;
      w_eligible <= 1'b0;
    end else begin
      w_entry    <= m_entry;
      w_word     <= next_word;
      w_eligible <= cfg_wdata[0];
    end
  end

  // last write, for the bypass
  logic l_clk;

  esch_clock_gate u_l_gate (
    .clk     (clk),
    .enable  (w_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (l_clk)
  );

  always_ff @(posedge l_clk) begin
    if (!rst_n) begin
      l_word <= '0;
    end else begin
      l_word <= w_word;
    end
  end

  // The headroom class is the bit length of min(deficit, credits). That equals
  // the smaller of the two bit lengths, so both are encoded in parallel.
  function automatic logic [CLASS_W-1:0] bit_length(input logic [14:0] value);
    bit_length = '0;
    for (int k = 0; k < 15; k++) begin
      if (value[k]) begin
        bit_length = CLASS_W'(k + 1);
      end
    end
  endfunction

  logic               w_deficit_positive;
  logic               w_credits_positive;
  logic [CLASS_W-1:0] w_deficit_length;
  logic [CLASS_W-1:0] w_credits_length;

  assign w_deficit_positive = ~w_word[23] & (|w_word[22:0]);
  assign w_credits_positive = ~w_word[39] & (|w_word[38:24]);
  assign w_deficit_length   = (|w_word[22:15]) ? 4'd15 : bit_length(w_word[14:0]);
  assign w_credits_length   = bit_length(w_word[38:24]);

  assign bcast_valid        = w_bcast;
  assign bcast_entry        = w_entry;
  assign bcast_cpos         = w_credits_positive;
  assign bcast_clear        = w_clear;
  assign bcast_set_eligible = w_flags;
  assign bcast_eligible     = w_eligible;

  always_comb begin
    if (!w_deficit_positive || !w_credits_positive) begin
      bcast_class = '0;
    end else if (w_deficit_length < w_credits_length) begin
      bcast_class = w_deficit_length;
    end else begin
      bcast_class = w_credits_length;
    end
  end

  assign cfg_done = w_cfg;
  assign cfg_word = w_word;

  // ---------------------------------------------------------------------------
  // Sweep activity
  // ---------------------------------------------------------------------------

  // The sweep counts as running until its last write has reached the leaves.
  assign sweep_active = sweep_todo
                      | (r_valid & (r_op == OP_ADD))
                      | (m_valid & (m_op == OP_ADD))
                      | w_sweep;

endmodule
