// ============================================================================
// esch_top.sv : weighted-credit consumer selector top level
// ============================================================================

module esch_top
  import esch_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   clk_apb,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,
  input  logic                   rst_apb_n,

  // ingress events
  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [EVENT_W-1:0]     ev_data,

  // completions
  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [CONSUMER_W-1:0]  cpl_consumer,
  input  logic [CREDIT_W-1:0]    cpl_credits,

  // grants
  output logic                   gnt_valid,
  input  logic                   gnt_ready,
  output logic [EVENT_W-1:0]     gnt_event,
  output logic [CONSUMER_W-1:0]  gnt_consumer,

  // packet bus
  input  logic [BUS_W-1:0]       bus_in,
  output logic [BUS_W-1:0]       bus_out,

  // APB3
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_SCAN = PARTS * PART_CHAINS;
  localparam int GROUP_W   = $clog2(GROUPS);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic apb_rst_n;

  // partitions
  logic [PARTS-1:0]                offer_valid;
  logic [PARTS-1:0][INDEX_W-1:0]   offer_index;
  logic [PARTS-1:0][CLASS_W-1:0]   offer_class;
  logic [PARTS-1:0]                take_valid;
  logic [COST_W-1:0]               take_cost;
  logic [PARTS-1:0]                ret_valid;
  logic [PARTS-1:0]                ret_ready;
  logic [INDEX_W-1:0]              ret_index;
  logic [CREDIT_W-1:0]             ret_credits;
  logic [PARTS-1:0]                cfg_req;
  logic [PARTS-1:0]                cfg_ready;
  logic                            cfg_write;
  logic [INDEX_W:0]                cfg_addr;
  logic [3:0]                      cfg_mask;
  logic [WORD_W-1:0]               cfg_wdata;
  logic [PARTS-1:0]                cfg_rvalid;
  logic [PARTS-1:0][WORD_W-1:0]    cfg_rdata;
  logic                            sweep_start;
  logic [PARTS-1:0]                sweep_headroom;
  logic [PARTS-1:0]                sweep_credit;
  logic [PARTS-1:0]                sweep_busy;

  // FIFO head and grant
  logic                            head_valid;
  logic [EVENT_W-1:0]              head_event;
  logic                            take;
  logic [CONSUMER_W-1:0]           take_consumer;
  logic                            grant_space;

  // pools
  logic [GROUPS-1:0]               group_open;
  logic                            pool_hold;
  logic                            pool_cpl_valid;
  logic [GROUP_W-1:0]              pool_cpl_group;
  logic [CREDIT_W-1:0]             pool_cpl_credits;
  logic                            pool_start;
  logic                            pool_write;
  logic [GROUP_W-1:0]              pool_group;
  logic                            pool_half;
  logic [31:0]                     pool_wdata;
  logic                            pool_rvalid;
  logic [31:0]                     pool_rdata;

  // counter pulses
  logic                            grant_pulse;
  logic                            cpl_pulse;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  esch_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_n)
  );

  esch_sync u_fabric_reset_sync (
    .clk (clk_fabric),
    .d   (rst_fabric_n),
    .q   (fabric_rst_n)
  );

  esch_sync u_apb_reset_sync (
    .clk (clk_apb),
    .d   (rst_apb_n),
    .q   (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  esch_part u_part0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .offer_valid    (offer_valid[0]),
    .offer_index    (offer_index[0]),
    .offer_class    (offer_class[0]),
    .take_valid     (take_valid[0]),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid[0]),
    .ret_ready      (ret_ready[0]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (group_open[0*GROUP_STRIDE +: GROUPS_PER_PART]),
    .cfg_req        (cfg_req[0]),
    .cfg_ready      (cfg_ready[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .sweep_start    (sweep_start),
    .sweep_headroom (sweep_headroom[0]),
    .sweep_credit   (sweep_credit[0]),
    .sweep_busy     (sweep_busy[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  esch_part u_part1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .offer_valid    (offer_valid[1]),
    .offer_index    (offer_index[1]),
    .offer_class    (offer_class[1]),
    .take_valid     (take_valid[1]),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid[1]),
    .ret_ready      (ret_ready[1]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (group_open[1*GROUP_STRIDE +: GROUPS_PER_PART]),
    .cfg_req        (cfg_req[1]),
    .cfg_ready      (cfg_ready[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .sweep_start    (sweep_start),
    .sweep_headroom (sweep_headroom[1]),
    .sweep_credit   (sweep_credit[1]),
    .sweep_busy     (sweep_busy[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  esch_part u_part2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .offer_valid    (offer_valid[2]),
    .offer_index    (offer_index[2]),
    .offer_class    (offer_class[2]),
    .take_valid     (take_valid[2]),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid[2]),
    .ret_ready      (ret_ready[2]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (group_open[2*GROUP_STRIDE +: GROUPS_PER_PART]),
    .cfg_req        (cfg_req[2]),
    .cfg_ready      (cfg_ready[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .sweep_start    (sweep_start),
    .sweep_headroom (sweep_headroom[2]),
    .sweep_credit   (sweep_credit[2]),
    .sweep_busy     (sweep_busy[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  esch_part u_part3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .offer_valid    (offer_valid[3]),
    .offer_index    (offer_index[3]),
    .offer_class    (offer_class[3]),
    .take_valid     (take_valid[3]),
    .take_cost      (take_cost),
    .ret_valid      (ret_valid[3]),
    .ret_ready      (ret_ready[3]),
    .ret_index      (ret_index),
    .ret_credits    (ret_credits),
    .grp_open       (group_open[3*GROUP_STRIDE +: GROUPS_PER_PART]),
    .cfg_req        (cfg_req[3]),
    .cfg_ready      (cfg_ready[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .sweep_start    (sweep_start),
    .sweep_headroom (sweep_headroom[3]),
    .sweep_credit   (sweep_credit[3]),
    .sweep_busy     (sweep_busy[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:PART_SCAN] = '0;

  // ---------------------------------------------------------------------------
  // Core units
  // ---------------------------------------------------------------------------

  esch_ingress u_ingress (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .head_valid (head_valid),
    .head_event (head_event),
    .pop        (take)
  );

  esch_pick u_pick (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .offer_class    (offer_class),
    .take_valid     (take_valid),
    .take_cost      (take_cost),
    .group_open     (group_open),
    .head_valid     (head_valid),
    .head_cost      (head_event[COST_W-1:0]),
    .grant_space    (grant_space),
    .pool_hold      (pool_hold),
    .take           (take),
    .take_consumer  (take_consumer),
    .sweep_headroom (sweep_headroom),
    .sweep_credit   (sweep_credit),
    .sweep_busy     (sweep_busy),
    .sweep_start    (sweep_start)
  );

  esch_grant u_grant (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .push          (take),
    .push_event    (head_event),
    .push_consumer (take_consumer),
    .space         (grant_space),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_event     (gnt_event),
    .gnt_consumer  (gnt_consumer),
    .grant_pulse   (grant_pulse)
  );

  esch_pools u_pools (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .grant_valid   (take),
    .grant_group   (take_consumer[CONSUMER_W-1 -: GROUP_W]),
    .grant_cost    (take_cost),
    .cpl_valid     (pool_cpl_valid),
    .cpl_group     (pool_cpl_group),
    .cpl_credits   (pool_cpl_credits),
    .access_start  (pool_start),
    .access_write  (pool_write),
    .access_group  (pool_group),
    .access_half   (pool_half),
    .access_wdata  (pool_wdata),
    .access_rvalid (pool_rvalid),
    .access_rdata  (pool_rdata),
    .group_open    (group_open),
    .pool_hold     (pool_hold)
  );

  esch_cplroute u_cplroute (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_consumer (cpl_consumer),
    .cpl_credits  (cpl_credits),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_index    (ret_index),
    .ret_credits  (ret_credits),
    .pool_hold    (pool_hold),
    .pool_valid   (pool_cpl_valid),
    .pool_group   (pool_cpl_group),
    .pool_credits (pool_cpl_credits),
    .cpl_pulse    (cpl_pulse)
  );

  esch_regs u_regs (
    .clk_apb     (clk_apb),
    .rst_apb_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_mask    (cfg_mask),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .pool_start  (pool_start),
    .pool_write  (pool_write),
    .pool_group  (pool_group),
    .pool_half   (pool_half),
    .pool_wdata  (pool_wdata),
    .pool_rvalid (pool_rvalid),
    .pool_rdata  (pool_rdata),
    .grant_pulse (grant_pulse),
    .cpl_pulse   (cpl_pulse),
    .sweep_pulse (sweep_start)
  );

  // ---------------------------------------------------------------------------
  // Packet bus
  // ---------------------------------------------------------------------------

  esch_bus u_bus (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (fabric_rst_n),
    .scan_en      (scan_en),
    .bus_in       (bus_in),
    .bus_out      (bus_out)
  );

endmodule
