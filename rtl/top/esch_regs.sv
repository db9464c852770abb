// ============================================================================
// esch_regs.sv : APB3 registers and indirect access to the core
// ============================================================================

module esch_regs
  import esch_pkg::*;
(
  // APB domain
  input  logic                              clk_apb,
  input  logic                              rst_apb_n,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [15:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // core domain
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              scan_en,

  // partition configuration
  output logic [PARTS-1:0]                  cfg_req,
  input  logic [PARTS-1:0]                  cfg_ready,
  output logic                              cfg_write,
  output logic [INDEX_W:0]                  cfg_addr,
  output logic [3:0]                        cfg_mask,
  output logic [WORD_W-1:0]                 cfg_wdata,
  input  logic [PARTS-1:0]                  cfg_rvalid,
  input  logic [PARTS-1:0][WORD_W-1:0]      cfg_rdata,

  // pool access
  output logic                              pool_start,
  output logic                              pool_write,
  output logic [$clog2(GROUPS)-1:0]         pool_group,
  output logic                              pool_half,
  output logic [31:0]                       pool_wdata,
  input  logic                              pool_rvalid,
  input  logic [31:0]                       pool_rdata,

  // counter pulses
  input  logic                              grant_pulse,
  input  logic                              cpl_pulse,
  input  logic                              sweep_pulse
);

  localparam int PART_W = $clog2(PARTS);
  localparam int GROUP_SIZE_W = $clog2(GROUP_STRIDE);

  // clk_apb cycles after a withdrawn request before the core's flags count
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // register addresses
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_IND_ADDR     = 16'h0010;
  localparam logic [15:0] ADDR_IND_CTRL     = 16'h0014;
  localparam logic [15:0] ADDR_IND_WDATA_LO = 16'h0018;
  localparam logic [15:0] ADDR_IND_WDATA_HI = 16'h001C;
  localparam logic [15:0] ADDR_IND_RDATA_LO = 16'h0020;
  localparam logic [15:0] ADDR_IND_RDATA_HI = 16'h0024;
  localparam logic [15:0] ADDR_GRANT_COUNT  = 16'h0030;
  localparam logic [15:0] ADDR_CPL_COUNT    = 16'h0034;
  localparam logic [15:0] ADDR_SWEEP_COUNT  = 16'h0038;

  localparam logic [31:0] ID_VALUE = 32'h4553_4348;

  // core command kinds
  localparam logic [1:0] KIND_INDIRECT = 2'd0;
  localparam logic [1:0] KIND_GRANT    = 2'd1;
  localparam logic [1:0] KIND_CPL      = 2'd2;
  localparam logic [1:0] KIND_SWEEP    = 2'd3;

  // indirect targets
  localparam logic [1:0] TARGET_POOL    = 2'd2;
  localparam logic [1:0] TARGET_INVALID = 2'd3;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_DRAIN
  } apb_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CFG,
    CORE_CFG_WAIT,
    CORE_POOL,
    CORE_ACK
  } core_state_t;

  // APB port registers
  logic              psel_q;
  logic              penable_q;
  logic              pwrite_q;
  logic [15:0]       paddr_q;
  logic [31:0]       pwdata_q;
  logic              pready_q;

  // APB registers
  logic [CONSUMER_W-1:0] ind_addr;
  logic                  ind_half;
  logic [31:0]           ind_wdata_lo;
  logic [31:0]           ind_wdata_hi;
  logic [31:0]           ind_rdata_lo;
  logic [31:0]           ind_rdata_hi;

  // APB access control
  apb_state_t        apb_state;
  logic              answered;
  logic              access;
  logic              respond;
  logic              local_access;
  logic              core_access;
  logic              decode_error;
  logic              ind_exists;
  logic [31:0]       local_rdata;
  logic              apb_req;
  logic              ack_awaited;
  logic [1:0]        settle;
  logic              raise_req;
  logic [1:0]        clear_delay;
  logic              cmd_clear;
  logic [1:0]        kind_next;
  logic [1:0]        cmd_kind;
  logic [1:0]        cmd_target;
  logic              cmd_write;
  logic [3:0]        cmd_fields;

  // crossings
  logic              core_ack;
  logic              core_busy;
  logic              ack_apb;
  logic              busy_apb;
  logic              core_alive_apb;
  logic              req_core;

  // core side
  core_state_t              core_state;
  logic                     armed;
  logic                     start;
  logic                     run_flags;
  logic                     run_write;
  logic [3:0]               run_fields;
  logic [CONSUMER_W-1:0]    run_addr;
  logic                     run_half;
  logic [WORD_W-1:0]        run_wdata;
  logic                     run_clk;
  logic                     resp_error;
  logic [WORD_W-1:0]        resp_data;
  logic [WORD_W-1:0]        resp_next;
  logic                     resp_load;
  logic                     resp_clear;
  logic                     resp_clk;
  logic                     finish;
  logic [PART_W-1:0]        run_part;
  logic [31:0]              grant_count;
  logic [31:0]              cpl_count;
  logic [31:0]              sweep_count;

  // ===========================================================================
  // APB domain
  // ===========================================================================

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
      paddr_q   <= '0;
      pwdata_q  <= '0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
      paddr_q   <= apb_paddr;
      pwdata_q  <= apb_pwdata;
    end
  end

  esch_sync #(
    .WIDTH (3)
  ) u_apb_sync (
    .clk (clk_apb),
    .d   ({core_ack, core_busy, rst_core_n}),
    .q   ({ack_apb, busy_apb, core_alive_apb})
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // An access is taken up from the registered setup phase, or from the access
  // phase alone when the setup phase fell into the reset synchronizer's delay.
  // After the answer the bus is ignored until the next setup phase.
  assign access = psel_q & ~(answered & penable_q);

  // consumers and groups that exist at this size
  always_comb begin
    if (pwdata_q[1:0] == TARGET_POOL) begin
      ind_exists = ind_addr[GROUP_SIZE_W-1:0] < GROUP_SIZE_W'(GROUPS_PER_PART);
    end else begin
      ind_exists = ind_addr[INDEX_W-1:0] < INDEX_W'(CONSUMERS);
    end
  end

  always_comb begin
    local_access = 1'b1;
    core_access  = 1'b0;
    decode_error = 1'b0;
    local_rdata  = '0;
    case (paddr_q)
      ADDR_ID: begin
        local_rdata = ID_VALUE;
      end
      ADDR_STATUS: begin
        local_rdata = {31'd0, ~core_alive_apb};
      end
      ADDR_IND_ADDR: begin
        local_rdata = {19'd0, ind_half, 2'd0, ind_addr} & {32{~cmd_clear}};
      end
      ADDR_IND_CTRL: begin
        if (pwrite_q) begin
          local_access = (pwdata_q[1:0] == TARGET_INVALID) | ~ind_exists;
          core_access  = ~local_access;
          decode_error = local_access;
        end
      end
      ADDR_IND_WDATA_LO: begin
        local_rdata = ind_wdata_lo & {32{~cmd_clear}};
      end
      ADDR_IND_WDATA_HI: begin
        local_rdata = ind_wdata_hi & {32{~cmd_clear}};
      end
      ADDR_IND_RDATA_LO: begin
        local_rdata = ind_rdata_lo;
      end
      ADDR_IND_RDATA_HI: begin
        local_rdata = ind_rdata_hi;
      end
      ADDR_GRANT_COUNT, ADDR_CPL_COUNT, ADDR_SWEEP_COUNT: begin
        local_access = pwrite_q;
        core_access  = ~pwrite_q;
      end
      default: begin
        decode_error = 1'b1;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  // A core access waits in APB_DRAIN until the core domain is idle and has
  // seen the previous request fall. While the core domain is in reset it is
  // answered at once with an error, also when its request is already out.
  // The acknowledge answers only the transfer that raised the request, and
  // only while its access phase lasts. A transfer cut by an APB reset leaves
  // that phase before the reset acts, so its answer is dropped.
  assign respond = access & (local_access |
                             ~core_alive_apb |
                             (ack_awaited & penable_q & ack_apb));

  assign raise_req = (apb_state == APB_IDLE) & access & core_access & core_alive_apb;

  // An APB reset or a core reset seen by the APB side withdraws the request,
  // which clk_core can still take or answer for three of its cycles. The
  // flags seen at the fourth clk_apb edge after the withdrawal were sampled
  // at the second, which is later than that while two clk_apb periods exceed
  // three clk_core periods.
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_state   <= APB_DRAIN;
      settle      <= SETTLE_CYCLES;
      answered    <= 1'b0;
      apb_req     <= 1'b0;
      ack_awaited <= 1'b0;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      answered    <= respond | (answered & penable_q);
      pready_q    <= respond;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // answer
      if (respond) begin
        ack_awaited <= 1'b0;
        if (local_access) begin
          apb_pslverr <= decode_error;
          apb_prdata  <= pwrite_q ? 32'd0 : local_rdata;
        end else if (~core_alive_apb) begin
          apb_pslverr <= 1'b1;
        end else begin
          apb_pslverr <= resp_error;
          apb_prdata  <= ((cmd_kind == KIND_INDIRECT) | resp_error) ? 32'd0 : resp_data[31:0];
        end
      end

      // handshake to the core
      case (apb_state)
        APB_IDLE: begin
          if (raise_req) begin
            apb_req     <= 1'b1;
            ack_awaited <= 1'b1;
            apb_state   <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (ack_apb | ~core_alive_apb) begin
            apb_req   <= 1'b0;
            apb_state <= APB_DRAIN;
          end
          if (~core_alive_apb) begin
            settle <= SETTLE_CYCLES;
          end
          if (~(psel_q & penable_q)) begin
            ack_awaited <= 1'b0;
          end
        end
        default: begin
          if ((settle == 2'd0) & ~ack_apb & ~busy_apb) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // An answer given while the APB reset is still in its synchronizer answers
  // the transfer that the reset cut. A master that starts its next transfer
  // at once is in that transfer's setup phase one cycle later, and pready is
  // masked there so that the new transfer does not complete on it.
  assign apb_pready = pready_q & ~(psel_q & ~penable_q);

  // ---------------------------------------------------------------------------
  // Command and registers
  // ---------------------------------------------------------------------------

  // An APB reset clears the command and the indirect registers at the second
  // clk_apb edge after its first one, when clk_core has stopped taking the
  // withdrawn command. The indirect registers read 0 in the cycle before.
  always_ff @(posedge clk_apb) begin
    clear_delay <= {clear_delay[0], ~rst_apb_n};
  end

  assign cmd_clear = clear_delay[1];

  always_comb begin
    case (paddr_q)
      ADDR_GRANT_COUNT: kind_next = KIND_GRANT;
      ADDR_CPL_COUNT:   kind_next = KIND_CPL;
      ADDR_SWEEP_COUNT: kind_next = KIND_SWEEP;
      default:          kind_next = KIND_INDIRECT;
    endcase
  end

  always_ff @(posedge clk_apb) begin
    if (cmd_clear) begin
      cmd_kind   <= KIND_INDIRECT;
      cmd_target <= '0;
      cmd_write  <= 1'b0;
      cmd_fields <= '0;
    end else if (rst_apb_n & raise_req) begin
      cmd_kind   <= kind_next;
      cmd_target <= pwdata_q[1:0];
      cmd_write  <= pwdata_q[4];
      cmd_fields <= pwdata_q[11:8];
    end
  end

  // a write in the clearing cycle takes effect
  always_ff @(posedge clk_apb) begin
    if (cmd_clear) begin
      ind_addr     <= '0;
      ind_half     <= 1'b0;
      ind_wdata_lo <= '0;
      ind_wdata_hi <= '0;
    end
    if (rst_apb_n & respond & local_access & pwrite_q & ~decode_error) begin
      case (paddr_q)
        ADDR_IND_ADDR: begin
          ind_addr <= pwdata_q[CONSUMER_W-1:0];
          ind_half <= pwdata_q[12];
        end
        ADDR_IND_WDATA_LO: begin
          ind_wdata_lo <= pwdata_q;
        end
        ADDR_IND_WDATA_HI: begin
          ind_wdata_hi <= pwdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      ind_rdata_lo <= '0;
      ind_rdata_hi <= '0;
    end else if (respond & core_access & core_alive_apb & ~resp_error & (cmd_kind == KIND_INDIRECT)) begin
      ind_rdata_lo <= resp_data[31:0];
      ind_rdata_hi <= resp_data[63:32];
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================

  esch_sync u_core_sync (
    .clk (clk_core),
    .d   (apb_req),
    .q   (req_core)
  );

  // A request is new only after the core has seen the request line low. This
  // keeps a request that outlives a core reset from being performed twice,
  // and it drops the result of a request that a reset withdrew.
  assign start  = (core_state == CORE_IDLE) & req_core & armed;
  assign finish = ((core_state == CORE_CFG_WAIT) & cfg_rvalid[run_part]) |
                  ((core_state == CORE_POOL) & pool_rvalid);

  assign run_part = run_addr[CONSUMER_W-1 -: PART_W];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed | ~req_core) & ~start;
    end
  end

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  // The APB side holds the command and data stable while the request is up.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      run_flags  <= 1'b0;
      run_write  <= 1'b0;
      run_fields <= '0;
      run_addr   <= '0;
      run_half   <= 1'b0;
    end else if (start) begin
      run_flags  <= cmd_target[0];
      run_write  <= cmd_write;
      run_fields <= cmd_fields;
      run_addr   <= ind_addr;
      run_half   <= ind_half;
    end
  end

  esch_clock_gate u_run_gate (
    .clk     (clk_core),
    .enable  (start | ~rst_core_n),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_core_n) begin
      run_wdata <= '0;
    end else begin
      run_wdata <= {ind_wdata_hi, ind_wdata_lo};
    end
  end

  // ---------------------------------------------------------------------------
  // Core sequence
  // ---------------------------------------------------------------------------

  // core_ack rises only while the request is seen high and falls once it is
  // seen low, so it always answers the request that is up. core_busy covers
  // the whole access and its acknowledge. A core reset keeps an acknowledge
  // that is up until the request falls, and resp_error changes only where
  // core_ack rises, because the APB side can take the response until then.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      core_ack   <= core_ack & req_core;
      core_busy  <= core_ack & req_core;
      cfg_req    <= '0;
      pool_start <= 1'b0;
    end else begin
      pool_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_ack) begin
            core_state <= CORE_ACK;
          end else if (req_core & ~armed) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
            core_busy  <= 1'b1;
            resp_error <= 1'b1;
          end else if (start & (cmd_kind != KIND_INDIRECT)) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
            core_busy  <= 1'b1;
            resp_error <= 1'b0;
          end else if (start & (cmd_target == TARGET_POOL)) begin
            core_state <= CORE_POOL;
            core_busy  <= 1'b1;
            pool_start <= 1'b1;
          end else if (start) begin
            core_state <= CORE_CFG;
            core_busy  <= 1'b1;
            cfg_req[ind_addr[CONSUMER_W-1 -: PART_W]] <= 1'b1;
          end
        end
        CORE_CFG: begin
          if (cfg_ready[run_part]) begin
            core_state <= CORE_CFG_WAIT;
            cfg_req    <= '0;
          end
        end
        CORE_CFG_WAIT, CORE_POOL: begin
          if (finish & req_core & ~armed) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
            resp_error <= 1'b0;
          end else if (finish) begin
            core_state <= CORE_IDLE;
            core_busy  <= 1'b0;
          end
        end
        default: begin
          if (~req_core) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
            core_busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response data
  // ---------------------------------------------------------------------------

  always_comb begin
    resp_load = 1'b1;
    resp_next = '0;
    if (core_state == CORE_CFG_WAIT) begin
      resp_next = cfg_rdata[run_part];
    end else if (core_state == CORE_POOL) begin
      resp_next = {{32{pool_rdata[31]}}, pool_rdata};
    end else if (start & (cmd_kind == KIND_GRANT)) begin
      resp_next = {32'd0, grant_count};
    end else if (start & (cmd_kind == KIND_CPL)) begin
      resp_next = {32'd0, cpl_count};
    end else if (start & (cmd_kind == KIND_SWEEP)) begin
      resp_next = {32'd0, sweep_count};
    end else begin
      resp_load = 1'b0;
    end
    resp_load = resp_load & (finish | start);
  end

  // In a core reset the response is cleared only once the request has fallen,
  // because until then the APB side can still take it. The term is registered
  // so that the gate enable keeps its single OR.
  always_ff @(posedge clk_core) begin
    resp_clear <= ~rst_core_n & ~req_core;
  end

  esch_clock_gate u_resp_gate (
    .clk     (clk_core),
    .enable  (resp_load | resp_clear),
    .scan_en (scan_en),
    .gclk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (!rst_core_n) begin
      resp_data <= '0;
    end else begin
      resp_data <= resp_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition and pool requests
  // ---------------------------------------------------------------------------

  assign cfg_write  = run_write;
  assign cfg_addr   = {run_flags, run_addr[INDEX_W-1:0]};
  assign cfg_mask   = run_fields;
  assign cfg_wdata  = run_wdata;

  assign pool_write = run_write;
  assign pool_group = run_addr[$clog2(GROUPS)-1:0];
  assign pool_half  = run_half;
  assign pool_wdata = run_wdata[31:0];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_count <= '0;
      cpl_count   <= '0;
      sweep_count <= '0;
    end else begin
      grant_count <= grant_count + 32'(grant_pulse);
      cpl_count   <= cpl_count + 32'(cpl_pulse);
      sweep_count <= sweep_count + 32'(sweep_pulse);
    end
  end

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

  // acknowledge and response held until the request is seen low
  logic              resp_watch;
  logic              resp_error_held;
  logic [WORD_W-1:0] resp_data_held;

  initial resp_watch = 1'b0;

  always @(posedge clk_core) begin
    if (resp_watch) begin
      assert (core_ack && (resp_error == resp_error_held) && (resp_data == resp_data_held))
        else $error("response changes before clk_core sees the request fall");
    end
    if (!req_core) begin
      resp_watch <= 1'b0;
    end else if (reset_seen && core_ack && !resp_watch) begin
      resp_watch      <= 1'b1;
      resp_error_held <= resp_error;
      resp_data_held  <= resp_data;
    end
  end

  // clk_core takes the command on the synchronized request, so the command
  // must not change in a core cycle at either end of which req_core is high.
  localparam int COMMAND_W = 2 + 2 + 1 + 4 + CONSUMER_W + 1 + 64;

  logic                 command_watch;
  logic [COMMAND_W-1:0] command;
  logic [COMMAND_W-1:0] command_held;

  initial command_watch = 1'b0;

  assign command = {cmd_kind, cmd_target, cmd_write, cmd_fields, ind_addr, ind_half, ind_wdata_hi, ind_wdata_lo};

  always @(posedge clk_core) begin
    if (command_watch || (reset_seen && req_core)) begin
      assert (command == command_held)
        else $error("command changes while clk_core sees the request high");
    end
    command_watch <= reset_seen && req_core;
    command_held  <= command;
  end

  // the same start for the APB side
  logic apb_reset_seen;

  initial apb_reset_seen = 1'b0;

  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_reset_seen <= 1'b1;
    end
  end

  // A request is raised only while clk_core is idle and sees the request
  // line low, and clk_core takes exactly the command it was raised with.
  logic [COMMAND_W-1:0] command_raised;

  always @(posedge clk_apb) begin
    if (apb_reset_seen && reset_seen && rst_apb_n && raise_req) begin
      assert (!req_core && !core_busy && !core_ack)
        else $error("request raised while clk_core is still busy with an earlier one");
      command_raised <= {kind_next, pwdata_q[1:0], pwdata_q[4], pwdata_q[11:8],
                         ind_addr, ind_half, ind_wdata_hi, ind_wdata_lo};
    end
  end

  always @(posedge clk_core) begin
    if (apb_reset_seen && reset_seen && rst_core_n && start) begin
      assert (command == command_raised)
        else $error("clk_core takes a command other than the one its request was raised with");
    end
  end

  // Requests are numbered as they are raised. clk_core notes the number of
  // the request that it sees rise and of the one that core_ack answers, and
  // the APB side takes an acknowledge only for its own request.
  logic [31:0] request_number;
  logic [31:0] request_seen;
  logic [31:0] ack_answers;
  logic        req_core_last;
  logic        core_ack_last;

  initial request_number = '0;

  always @(posedge clk_apb) begin
    if (rst_apb_n && raise_req) begin
      request_number <= request_number + 32'd1;
    end
  end

  always @(posedge clk_core) begin
    req_core_last <= req_core;
    core_ack_last <= core_ack;
    if (req_core && !req_core_last) begin
      request_seen <= request_number;
    end
    if (core_ack && !core_ack_last) begin
      ack_answers <= request_seen;
    end
  end

  always @(posedge clk_apb) begin
    if (apb_reset_seen && reset_seen && respond && ack_awaited && penable_q && ack_apb && core_alive_apb) begin
      assert (ack_answers == request_number)
        else $error("the APB side takes an acknowledge that answers an earlier request");
    end
  end
`endif

endmodule
