// ----------------------------------------------------------------------------
// tmvp_pkg.sv : sizes and constants shared by the unit
// ----------------------------------------------------------------------------

package tmvp_pkg;

  // Lanes and banks
  localparam int LANES              = 4;
  localparam int BANKS              = 4;

  // Scaling pipelines per bank (1 or 2)
  localparam int SCALERS_PER_BANK   = 2;

  // Cycles from lk_ at the partition pins to rs_ at its pins
  localparam int BANK_LATENCY       = (SCALERS_PER_BANK == 2) ? 9 : 10;

  // Cycles between lookups that one bank accepts
  localparam int BANK_ISSUE_GAP     = (SCALERS_PER_BANK == 2) ? 1 : 2;

  // Cycles from dr_req at the partition pins to dr_valid at its pins
  localparam int DRAIN_LATENCY      = 3;

  // Refill entries a bank queues, one credit each
  localparam int REFILL_CREDITS     = 4;

  // Picture geometry
  localparam int POS_BITS           = 13;
  localparam int CTU_BITS           = 6;
  localparam int CTU_LOG2           = 7;
  localparam int SLOTS              = 8;

  // Request and response fields
  localparam int TAG_BITS           = 6;
  localparam int TICKET_BITS        = 8;
  localparam int MV_BITS            = 18;
  localparam int DIST_BITS          = 16;

  // Stored entry, one list
  localparam int LIST_BITS          = 30;
  localparam int ENTRY_BITS         = 64;

  // Register port and AXI
  localparam int CFG_ADDR_BITS      = 8;
  localparam int AXI_ADDR_BITS      = 32;
  localparam int AXI_DATA_BITS      = 128;
  localparam int AXI_ID_BITS        = 4;

  // Scan chains at the top
  localparam int SCAN_CHAINS        = 8;

endpackage
