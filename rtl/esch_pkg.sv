// ============================================================================
// esch_pkg.sv : sizes shared by the partition and the top
// ============================================================================

package esch_pkg;

  // consumers and partitions
  localparam int CONSUMERS       = 192;
  localparam int PARTS           = 4;
  localparam int INDEX_W         = $clog2(CONSUMERS);
  localparam int CONSUMER_W      = $clog2(PARTS * CONSUMERS);

  // banks and tenant groups
  localparam int BANKS           = CONSUMERS / 64;
  localparam int BANK_DEPTH      = 64;
  localparam int GROUP_SIZE      = 16;
  localparam int GROUPS_PER_PART = CONSUMERS / GROUP_SIZE;
  localparam int GROUP_STRIDE    = 2 ** (INDEX_W - 4);
  localparam int GROUPS          = PARTS * GROUP_STRIDE;
  localparam int SUBTREES        = 16;

  // interfaces
  localparam int EVENT_W         = 128;
  localparam int COST_W          = 12;
  localparam int CREDIT_W        = 16;
  localparam int CLASS_W         = 4;
  localparam int WORD_W          = 64;
  localparam int BUS_W           = 576;
  localparam int BUS_VALID_BIT   = 512;

  // scan
  localparam int PART_CHAINS     = 4;
  localparam int CORE_CHAINS     = 5;
  localparam int FABRIC_CHAINS   = 2;
  localparam int APB_CHAINS      = 1;
  localparam int SCAN_CHAINS     = PARTS * PART_CHAINS + CORE_CHAINS + FABRIC_CHAINS + APB_CHAINS;

endpackage
