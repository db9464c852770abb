// ============================================================================
// esch_cplroute.sv : completion port and router to partitions
// ============================================================================

module esch_cplroute
  import esch_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,

  // completion port
  input  logic                             cpl_valid,
  output logic                             cpl_ready,
  input  logic [CONSUMER_W-1:0]            cpl_consumer,
  input  logic [CREDIT_W-1:0]              cpl_credits,

  // partition returns
  output logic [PARTS-1:0]                 ret_valid,
  input  logic [PARTS-1:0]                 ret_ready,
  output logic [INDEX_W-1:0]               ret_index,
  output logic [CREDIT_W-1:0]              ret_credits,

  // pools
  input  logic                             pool_hold,
  output logic                             pool_valid,
  output logic [$clog2(GROUPS)-1:0]        pool_group,
  output logic [CREDIT_W-1:0]              pool_credits,

  // counter pulse
  output logic                             cpl_pulse
);

  localparam int PART_W = $clog2(PARTS);

  logic                  accept;
  logic                  port_valid;
  logic [CONSUMER_W-1:0] port_consumer;
  logic [CREDIT_W-1:0]   port_credits;

  logic                  head_valid;
  logic [CONSUMER_W-1:0] head_consumer;
  logic [CREDIT_W-1:0]   head_credits;
  logic                  skid_valid;
  logic [CONSUMER_W-1:0] skid_consumer;
  logic [CREDIT_W-1:0]   skid_credits;

  logic [PART_W-1:0]     head_part;
  logic                  dequeue;
  logic                  head_exists;
  logic                  head_free;
  logic                  port_moves;
  logic [1:0]            held;
  logic [1:0]            held_next;

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------

  assign accept = cpl_valid & cpl_ready;

  // The port register, head and skid hold three completions. Ready is given
  // only while at most two are held, so an accepted completion always has a
  // place even if the head does not leave.
  assign held      = {1'b0, port_valid} + {1'b0, head_valid} + {1'b0, skid_valid};
  assign held_next = held + {1'b0, accept} - {1'b0, dequeue};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cpl_ready <= 1'b0;
      cpl_pulse <= 1'b0;
    end else begin
      cpl_ready <= held_next != 2'd3;
      cpl_pulse <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_valid    <= 1'b0;
      port_consumer <= '0;
      port_credits  <= '0;
    end else if (~port_valid | port_moves) begin
      port_valid <= accept;
      if (accept) begin
        port_consumer <= cpl_consumer;
        port_credits  <= cpl_credits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head and skid
  // ---------------------------------------------------------------------------

  assign head_part  = head_consumer[CONSUMER_W-1 -: PART_W];
  assign dequeue    = head_valid & (ret_ready[head_part] | ~head_exists) & ~pool_hold;
  assign head_free  = ~head_valid | dequeue;
  assign port_moves = port_valid & (head_free | ~skid_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid    <= 1'b0;
      head_consumer <= '0;
      head_credits  <= '0;
    end else if (head_free) begin
      head_valid <= skid_valid | port_valid;
      if (skid_valid) begin
        head_consumer <= skid_consumer;
        head_credits  <= skid_credits;
      end else if (port_valid) begin
        head_consumer <= port_consumer;
        head_credits  <= port_credits;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      skid_valid    <= 1'b0;
      skid_consumer <= '0;
      skid_credits  <= '0;
    end else if (skid_valid ? head_free : ~head_free) begin
      skid_valid <= port_valid;
      if (port_valid) begin
        skid_consumer <= port_consumer;
        skid_credits  <= port_credits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Routing
  // ---------------------------------------------------------------------------

  // A completion for a consumer that does not exist at this size is dropped.
  assign head_exists = head_consumer[INDEX_W-1:0] < INDEX_W'(CONSUMERS);

  for (genvar part = 0; part < PARTS; part++) begin : g_ret
    assign ret_valid[part] = head_valid & head_exists & (head_part == PART_W'(part)) & ~pool_hold;
  end

  assign ret_index    = head_consumer[INDEX_W-1:0];
  assign ret_credits  = head_credits;

  assign pool_valid   = dequeue & head_exists;
  assign pool_group   = head_consumer[CONSUMER_W-1 -: $clog2(GROUPS)];
  assign pool_credits = head_credits;

endmodule
