// ============================================================================
// wam_pkg.sv: shared widths, codes and tag functions
// ============================================================================

package wam_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SMS          = 4;
  localparam int BANKS        = 4;
  localparam int SETS         = 64;
  localparam int SET_W        = 6;
  localparam int MAX_WAYS     = 4;
  localparam int WARPS        = 256;
  localparam int WARP_W       = 8;
  localparam int SM_WARP_W    = 6;
  localparam int DATA_W       = 256;
  localparam int MASK_W       = 32;
  localparam int SHARED_SECTOR_W = 18;
  localparam int GLOBAL_SECTOR_W = 44;
  localparam int PARK_ADDR_W  = 47;
  localparam int PTAG_W       = 23;
  localparam int OFFSET_W     = 3;
  localparam int PRED_W       = 4;
  localparam int TIMEOUT_W    = 5;
  localparam int VALUE_W      = 64;
  localparam int REASON_W     = 2;
  localparam int WAKE_LANES   = 4;
  localparam int WAKE_CREDITS = 8;

  // ---------------------------------------------------------------- macro words
  localparam int TAG_WORD_W    = 28;
  localparam int RECORD_WORD_W = 21;
  localparam int VALUE_WORD_W  = 256;
  localparam int DIR_WORD_W    = 32;

  // ---------------------------------------------------------------- scan chains
  localparam int BANK_CHAINS   = 8;
  localparam int ROUTER_CHAINS = 22;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_CHAINS   = BANKS * BANK_CHAINS + ROUTER_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------- BIST
  localparam int MACROS        = 37;
  localparam int BANK_MACROS   = 9;
  localparam int DIR_MACRO     = 36;

  // ---------------------------------------------------------------- park port op
  localparam logic [1:0] PARK_OP_PARK   = 2'd0;
  localparam logic [1:0] PARK_OP_REMOVE = 2'd1;

  // ---------------------------------------------------------------- wake reasons
  localparam logic [1:0] REASON_WRITE    = 2'd0;
  localparam logic [1:0] REASON_TIMEOUT  = 2'd1;
  localparam logic [1:0] REASON_REMOVED  = 2'd2;
  localparam logic [1:0] REASON_SPURIOUS = 2'd3;

  // ---------------------------------------------------------------- predicates
  localparam logic [3:0] PRED_EQ   = 4'd0;
  localparam logic [3:0] PRED_NE   = 4'd1;
  localparam logic [3:0] PRED_LT_S = 4'd2;
  localparam logic [3:0] PRED_LE_S = 4'd3;
  localparam logic [3:0] PRED_GT_S = 4'd4;
  localparam logic [3:0] PRED_GE_S = 4'd5;
  localparam logic [3:0] PRED_LT_U = 4'd6;
  localparam logic [3:0] PRED_LE_U = 4'd7;
  localparam logic [3:0] PRED_GT_U = 4'd8;
  localparam logic [3:0] PRED_GE_U = 4'd9;

  // ---------------------------------------------------------------- bank feed
  localparam int FEED_OP_W = 3;
  localparam logic [2:0] FEED_WRITE  = 3'd0;
  localparam logic [2:0] FEED_ATOMIC = 3'd1;
  localparam logic [2:0] FEED_PARK   = 3'd2;
  localparam logic [2:0] FEED_REMOVE = 3'd3;
  localparam logic [2:0] FEED_FLUSH  = 3'd4;

  // Park and removal fields ride in the feed's data bus.
  localparam int PF_VALUE   = 0;
  localparam int PF_WARP    = 64;
  localparam int PF_PRED    = 72;
  localparam int PF_SPACE   = 76;
  localparam int PF_WIDTH   = 77;
  localparam int PF_OFFSET  = 78;
  localparam int PF_TIMEOUT = 81;

  // ---------------------------------------------------------------- L2 channel
  localparam int L2_W        = 352;
  localparam logic [3:0] L2_OP_STORE = 4'd0;

  // ---------------------------------------------------------------- partial tags
  // Shared words carry an exact tag; global tags fold the upper sector bits.
  function automatic logic [PTAG_W-1:0] shared_tag(input logic [1:0] sm,
                                                   input logic [SHARED_SECTOR_W-1:0] sector);
    shared_tag = {1'b1, 10'd0, sm, sector[17:8]};
  endfunction

  function automatic logic [PTAG_W-1:0] global_tag(input logic [GLOBAL_SECTOR_W-1:0] sector);
    global_tag = {1'b0, sector[29:8] ^ {8'd0, sector[43:30]}};
  endfunction

endpackage
