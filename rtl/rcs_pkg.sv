// ============================================================================
// rcs_pkg.sv  Shared sizes and field layouts
// ============================================================================

package rcs_pkg;

  // Sizing
  localparam int WINDOW_DEPTH      = 4;
  localparam int SCAN_CHAINS_QUAD  = 20;
  localparam int SCAN_CHAINS_TOP   = 22;
  localparam int SCAN_CHAINS_ALL   = SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_QUAD;

  // Partition structure
  localparam int CHANNELS          = 4;
  localparam int LANES             = 2;
  localparam int CHANNEL_DIES      = 8;
  localparam int REGION_ENTRIES    = 16;
  localparam int CHANNEL_BITS      = 2;
  localparam int DIE_BITS          = 3;
  localparam int INDEX_BITS        = 4;
  localparam int BANK_ADDR_BITS    = DIE_BITS + INDEX_BITS;
  localparam int WINDOW_POS_BITS   = $clog2(WINDOW_DEPTH);

  // A die issues only with a complete window while reads wait outside it, so
  // the window and a refill in flight never hold fewer than WINDOW_DEPTH - 1
  // reads while the overflow order list is in use.
  localparam int OVERFLOW_DEPTH    = REGION_ENTRIES + 1 - WINDOW_DEPTH;
  localparam int OVERFLOW_BITS     = $clog2(OVERFLOW_DEPTH + 1);

  // Field widths
  localparam int ENTRY_BITS        = 64;
  localparam int DESC_BITS         = 68;
  localparam int DONE_BITS         = 52;
  localparam int LANE_REQ_BITS     = 35;
  localparam int CPL_BITS          = 49;
  localparam int RTAG_BITS         = 11;
  localparam int SLOT_BITS         = 6;
  localparam int KEY_BITS          = 16;
  localparam int RESULT_BITS       = 32;

  // Pending entry fields
  localparam int ENTRY_RTAG_LSB    = 53;
  localparam int ENTRY_SLOT_LSB    = 47;
  localparam int ENTRY_KEY_LSB     = 31;

  // Done event fields
  localparam int DONE_RTAG_LSB     = 41;
  localparam int DONE_SLOT_LSB     = 35;
  localparam int DONE_DIE_LSB      = 32;

  // Host packet types
  localparam logic [3:0] PKT_READ      = 4'h1;
  localparam logic [3:0] PKT_CFG_WRITE = 4'h2;
  localparam logic [3:0] PKT_CFG_READ  = 4'h3;

  // Completion word kinds
  localparam logic [1:0] CPL_READ      = 2'b01;
  localparam logic [1:0] CPL_CFG       = 2'b10;

  // Configuration registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h001;
  localparam logic [11:0] REG_AGE_LIMIT   = 12'h002;
  localparam logic [11:0] REG_STATUS      = 12'h003;
  localparam logic [11:0] REG_DROP_COUNT0 = 12'h004;
  localparam logic [11:0] REG_BAD_PACKETS = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h011;
  localparam logic [31:0] BLOCK_ID        = 32'h5243_5301;
  localparam logic [7:0]  AGE_LIMIT_RESET = 8'h10;

  // Top level tables
  localparam int SLOTS             = 64;
  localparam int PIN_BITS          = 12;
  localparam int QUEUES            = 16;
  localparam int ALL_DIES          = 128;
  localparam int DIE_CREDITS       = 16;
  localparam int MACROS            = 25;
  localparam int BIST_DRAIN_CYCLES = 16;

endpackage
