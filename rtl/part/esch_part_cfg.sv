// ============================================================================
// esch_part_cfg.sv : configuration access to consumer words and flags
// ============================================================================

module esch_part_cfg
  import esch_pkg::*;
#(
  parameter int ENTRY_W = $clog2(BANK_DEPTH),
  parameter int LEAVES  = CONSUMERS / SUBTREES,
  parameter int FLAGS_W = CLASS_W + 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // partition port
  input  logic                              cfg_req,
  output logic                              cfg_ready,
  input  logic                              cfg_write,
  input  logic [INDEX_W:0]                  cfg_addr,
  input  logic [3:0]                        cfg_mask,
  input  logic [WORD_W-1:0]                 cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [WORD_W-1:0]                 cfg_rdata,

  // bank access
  output logic [BANKS-1:0]                  bank_req,
  output logic                              bank_aged,
  output logic [1:0]                        bank_kind,
  output logic [ENTRY_W-1:0]                bank_entry,
  output logic [3:0]                        bank_mask,
  output logic [WORD_W-1:0]                 bank_wdata,
  input  logic [BANKS-1:0]                  bank_issue,
  input  logic [BANKS-1:0]                  bank_done,
  input  logic [BANKS-1:0][WORD_W-1:0]      bank_word,
  output logic [BANKS-1:0]                  block,

  // flag read
  output logic [LEAVES-1:0]                 flags_upper_hot,
  input  logic [SUBTREES-1:0][FLAGS_W-1:0]  flags
);

  localparam int SUB_W   = $clog2(SUBTREES);
  localparam int BANK_W  = $clog2(BANKS);
  localparam int WAIT_W  = 5;
  localparam int WAIT_SLOT = 16;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FLAGS = 2'd2;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_WAIT  = 2'd1;
  localparam logic [1:0] STATE_BANK  = 2'd2;
  localparam logic [1:0] STATE_FLAGS = 2'd3;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic [1:0]          state;
  logic                req_write;
  logic                req_flags;
  logic [INDEX_W-1:0]  req_index;
  logic [3:0]          req_mask;
  logic [WORD_W-1:0]   req_wdata;
  logic [WAIT_W-1:0]   wait_count;
  logic [BANK_W-1:0]   req_bank;
  logic                accept;
  logic                issued;
  logic                done;
  logic                aged_next;
  logic                block_next;

  assign accept   = cfg_req & cfg_ready;
  assign req_bank = BANK_W'(req_index % INDEX_W'(BANKS));
  assign issued   = |bank_issue;
  assign done     = |bank_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_flags <= 1'b0;
      req_index <= '0;
      req_mask  <= '0;
      req_wdata <= '0;
    end else if (accept) begin
      req_write <= cfg_write;
      req_flags <= cfg_addr[INDEX_W];
      req_index <= cfg_addr[INDEX_W-1:0];
      req_mask  <= cfg_mask;
      req_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A flags write goes through the bank to recompute the class, and its flags
  // are read from the leaves in the cycle after the bank's broadcast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      wait_count <= '0;
      bank_aged  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          wait_count <= '0;
          bank_aged  <= 1'b0;
          if (accept) begin
            state <= (cfg_addr[INDEX_W] && !cfg_write) ? STATE_FLAGS : STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          bank_aged <= aged_next;
          if (issued) begin
            state <= STATE_BANK;
          end else if (wait_count != '1) begin
            wait_count <= wait_count + 1'b1;
          end
        end
        STATE_BANK: begin
          if (done) begin
            state <= req_flags ? STATE_FLAGS : STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign aged_next = (state == STATE_WAIT) & ~issued
                   & (bank_aged | (wait_count >= WAIT_W'(WAIT_SLOT - 1)));

  // The block acts on the subtree winners, which reach the offer a cycle
  // later, so it is set one cycle ahead of bank_aged.
  assign block_next = (state == STATE_WAIT) & ~issued
                    & (wait_count >= WAIT_W'(WAIT_SLOT - 2));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_req[b] = (state == STATE_WAIT) & (req_bank == BANK_W'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block[b] <= 1'b0;
      end else begin
        block[b] <= block_next & (req_bank == BANK_W'(b));
      end
    end
  end

  assign bank_kind  = req_flags ? KIND_FLAGS : (req_write ? KIND_WRITE : KIND_READ);
  assign bank_entry = ENTRY_W'(req_index / INDEX_W'(BANKS));
  assign bank_mask  = req_mask;
  assign bank_wdata = req_wdata;

  // ---------------------------------------------------------------------------
  // Flag read
  // ---------------------------------------------------------------------------

  logic [FLAGS_W-1:0] flags_read;

  for (genvar u = 0; u < LEAVES; u++) begin : g_upper
    assign flags_upper_hot[u] = (req_index[INDEX_W-1:SUB_W] == (INDEX_W-SUB_W)'(u));
  end

  assign flags_read = flags[req_index[SUB_W-1:0]];

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0] word_done;

  always_comb begin
    word_done = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_done[b]) begin
        word_done = bank_word[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= 1'b0;
      if (state == STATE_IDLE) begin
        cfg_ready <= ~accept;
      end
      if (state == STATE_FLAGS) begin
        cfg_rvalid <= 1'b1;
        cfg_ready  <= 1'b1;
        cfg_rdata  <= {{(WORD_W-FLAGS_W-3){1'b0}}, flags_read[FLAGS_W-1:1], 3'b000, flags_read[0]};
      end
      if ((state == STATE_BANK) && done && !req_flags) begin
        cfg_rvalid <= 1'b1;
        cfg_ready  <= 1'b1;
        cfg_rdata  <= word_done;
      end
    end
  end

endmodule
