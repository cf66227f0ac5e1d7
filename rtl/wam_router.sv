// ============================================================================
// wam_router.sv: snoop router and park controller partition
// ============================================================================

module wam_router
  import wam_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_sync_n,
  input  logic                             scan_en,
  // Scan chains are stitched by the flow, so the inputs stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROUTER_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ROUTER_CHAINS-1:0]         scan_out,

  input  logic                             sm0_snp_valid,
  input  logic                             sm0_snp_atomic,
  input  logic [SHARED_SECTOR_W-1:0]       sm0_snp_sector,
  input  logic [MASK_W-1:0]                sm0_snp_mask,
  input  logic [DATA_W-1:0]                sm0_snp_data,
  input  logic                             sm0_park_valid,
  output logic                             sm0_park_ready,
  input  logic [1:0]                       sm0_park_op,
  input  logic [SM_WARP_W-1:0]             sm0_park_warp,
  input  logic                             sm0_park_space,
  input  logic                             sm0_park_width,
  input  logic [PRED_W-1:0]                sm0_park_pred,
  input  logic [PARK_ADDR_W-1:0]           sm0_park_addr,
  input  logic [VALUE_W-1:0]               sm0_park_value,
  input  logic [TIMEOUT_W-1:0]             sm0_park_timeout,
  output logic [WAKE_LANES-1:0]            sm0_wake_valid,
  output logic [WAKE_LANES*SM_WARP_W-1:0]  sm0_wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0]   sm0_wake_reason,
  input  logic [WAKE_LANES-1:0]            sm0_wake_credit,

  input  logic                             sm1_snp_valid,
  input  logic                             sm1_snp_atomic,
  input  logic [SHARED_SECTOR_W-1:0]       sm1_snp_sector,
  input  logic [MASK_W-1:0]                sm1_snp_mask,
  input  logic [DATA_W-1:0]                sm1_snp_data,
  input  logic                             sm1_park_valid,
  output logic                             sm1_park_ready,
  input  logic [1:0]                       sm1_park_op,
  input  logic [SM_WARP_W-1:0]             sm1_park_warp,
  input  logic                             sm1_park_space,
  input  logic                             sm1_park_width,
  input  logic [PRED_W-1:0]                sm1_park_pred,
  input  logic [PARK_ADDR_W-1:0]           sm1_park_addr,
  input  logic [VALUE_W-1:0]               sm1_park_value,
  input  logic [TIMEOUT_W-1:0]             sm1_park_timeout,
  output logic [WAKE_LANES-1:0]            sm1_wake_valid,
  output logic [WAKE_LANES*SM_WARP_W-1:0]  sm1_wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0]   sm1_wake_reason,
  input  logic [WAKE_LANES-1:0]            sm1_wake_credit,

  input  logic                             sm2_snp_valid,
  input  logic                             sm2_snp_atomic,
  input  logic [SHARED_SECTOR_W-1:0]       sm2_snp_sector,
  input  logic [MASK_W-1:0]                sm2_snp_mask,
  input  logic [DATA_W-1:0]                sm2_snp_data,
  input  logic                             sm2_park_valid,
  output logic                             sm2_park_ready,
  input  logic [1:0]                       sm2_park_op,
  input  logic [SM_WARP_W-1:0]             sm2_park_warp,
  input  logic                             sm2_park_space,
  input  logic                             sm2_park_width,
  input  logic [PRED_W-1:0]                sm2_park_pred,
  input  logic [PARK_ADDR_W-1:0]           sm2_park_addr,
  input  logic [VALUE_W-1:0]               sm2_park_value,
  input  logic [TIMEOUT_W-1:0]             sm2_park_timeout,
  output logic [WAKE_LANES-1:0]            sm2_wake_valid,
  output logic [WAKE_LANES*SM_WARP_W-1:0]  sm2_wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0]   sm2_wake_reason,
  input  logic [WAKE_LANES-1:0]            sm2_wake_credit,

  input  logic                             sm3_snp_valid,
  input  logic                             sm3_snp_atomic,
  input  logic [SHARED_SECTOR_W-1:0]       sm3_snp_sector,
  input  logic [MASK_W-1:0]                sm3_snp_mask,
  input  logic [DATA_W-1:0]                sm3_snp_data,
  input  logic                             sm3_park_valid,
  output logic                             sm3_park_ready,
  input  logic [1:0]                       sm3_park_op,
  input  logic [SM_WARP_W-1:0]             sm3_park_warp,
  input  logic                             sm3_park_space,
  input  logic                             sm3_park_width,
  input  logic [PRED_W-1:0]                sm3_park_pred,
  input  logic [PARK_ADDR_W-1:0]           sm3_park_addr,
  input  logic [VALUE_W-1:0]               sm3_park_value,
  input  logic [TIMEOUT_W-1:0]             sm3_park_timeout,
  output logic [WAKE_LANES-1:0]            sm3_wake_valid,
  output logic [WAKE_LANES*SM_WARP_W-1:0]  sm3_wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0]   sm3_wake_reason,
  input  logic [WAKE_LANES-1:0]            sm3_wake_credit,

  input  logic                             tap_valid,
  input  logic [3:0]                       tap_op,
  input  logic [GLOBAL_SECTOR_W-1:0]       tap_sector,
  input  logic [MASK_W-1:0]                tap_mask,
  input  logic [DATA_W-1:0]                tap_data,

  output logic                             bank0_feed_valid,
  output logic [FEED_OP_W-1:0]             bank0_feed_op,
  output logic [SET_W-1:0]                 bank0_feed_set,
  output logic [PTAG_W-1:0]                bank0_feed_tag,
  output logic [MASK_W-1:0]                bank0_feed_mask,
  output logic [DATA_W-1:0]                bank0_feed_data,
  input  logic [WAKE_LANES-1:0]            bank0_wake_valid,
  input  logic [WAKE_LANES*WARP_W-1:0]     bank0_wake_warp,
  input  logic [WAKE_LANES*REASON_W-1:0]   bank0_wake_reason,
  input  logic [SETS-1:0]                  bank0_occupancy,
  input  logic                             bank0_service_req,

  output logic                             bank1_feed_valid,
  output logic [FEED_OP_W-1:0]             bank1_feed_op,
  output logic [SET_W-1:0]                 bank1_feed_set,
  output logic [PTAG_W-1:0]                bank1_feed_tag,
  output logic [MASK_W-1:0]                bank1_feed_mask,
  output logic [DATA_W-1:0]                bank1_feed_data,
  input  logic [WAKE_LANES-1:0]            bank1_wake_valid,
  input  logic [WAKE_LANES*WARP_W-1:0]     bank1_wake_warp,
  input  logic [WAKE_LANES*REASON_W-1:0]   bank1_wake_reason,
  input  logic [SETS-1:0]                  bank1_occupancy,
  input  logic                             bank1_service_req,

  output logic                             bank2_feed_valid,
  output logic [FEED_OP_W-1:0]             bank2_feed_op,
  output logic [SET_W-1:0]                 bank2_feed_set,
  output logic [PTAG_W-1:0]                bank2_feed_tag,
  output logic [MASK_W-1:0]                bank2_feed_mask,
  output logic [DATA_W-1:0]                bank2_feed_data,
  input  logic [WAKE_LANES-1:0]            bank2_wake_valid,
  input  logic [WAKE_LANES*WARP_W-1:0]     bank2_wake_warp,
  input  logic [WAKE_LANES*REASON_W-1:0]   bank2_wake_reason,
  input  logic [SETS-1:0]                  bank2_occupancy,
  input  logic                             bank2_service_req,

  output logic                             bank3_feed_valid,
  output logic [FEED_OP_W-1:0]             bank3_feed_op,
  output logic [SET_W-1:0]                 bank3_feed_set,
  output logic [PTAG_W-1:0]                bank3_feed_tag,
  output logic [MASK_W-1:0]                bank3_feed_mask,
  output logic [DATA_W-1:0]                bank3_feed_data,
  input  logic [WAKE_LANES-1:0]            bank3_wake_valid,
  input  logic [WAKE_LANES*WARP_W-1:0]     bank3_wake_warp,
  input  logic [WAKE_LANES*REASON_W-1:0]   bank3_wake_reason,
  input  logic [SETS-1:0]                  bank3_occupancy,
  input  logic                             bank3_service_req,

  input  logic                             bist_hold,
  output logic                             bist_drained,
  input  logic                             bist_mode,
  input  logic                             bist_ce,
  input  logic                             bist_we,
  input  logic [WARP_W-1:0]                bist_addr,
  input  logic                             bist_wdata,
  input  logic                             bist_cmp,
  input  logic                             bist_exp,
  input  logic                             bist_fail_clr,
  input  logic                             bist_exit,
  output logic                             bist_fail,

  output logic [BANKS-1:0]                 stat_lookups,
  output logic [2:0]                       stat_drops,
  output logic [2:0]                       stat_overflows,
  output logic                             stat_park_err,
  output logic                             stat_op_err,
  output logic [WARP_W-1:0]                stat_err_warp
);

  localparam int SOURCES  = SMS + 1;
  localparam int TAP      = SMS;
  localparam int TRACKED  = 7;
  localparam int FIELDS_W = PF_TIMEOUT + TIMEOUT_W;
  localparam int ENTRY_W  = 1 + SET_W + PTAG_W + MASK_W + DATA_W;
  localparam int QUIET    = 8;

  logic                                              rst_n;

  logic                                              bist_hold_q;
  logic                                              bist_hold_seen_q;
  logic                                              bist_mode_q;
  logic                                              bist_ce_q;
  logic                                              bist_we_q;
  logic [WARP_W-1:0]                                 bist_addr_q;
  logic                                              bist_wdata_q;
  logic                                              bist_cmp_q;
  logic                                              bist_exp_q;
  logic                                              bist_fail_clr_q;
  logic                                              bist_exit_q;
  logic                                              flush_all;

  logic [BANKS*SETS-1:0]                             occupancy_q;
  logic [BANKS-1:0]                                  service_req_q;

  logic [SMS-1:0]                                    snp_valid;
  logic [SMS-1:0]                                    snp_atomic;
  logic [SMS-1:0][SHARED_SECTOR_W-1:0]               snp_sector;
  logic [SMS-1:0][MASK_W-1:0]                        snp_mask;
  logic [SMS-1:0][DATA_W-1:0]                        snp_data;
  logic                                              tap_atomic;

  logic [SOURCES-1:0][BANKS-1:0]                     arrival;
  logic [SOURCES-1:0][BANKS-1:0]                     request;
  logic [SOURCES-1:0]                                dropped;
  logic [SOURCES-1:0]                                dropped_q;
  logic [SOURCES-1:0]                                event_atomic;
  logic [SOURCES-1:0][SET_W-1:0]                     event_set;
  logic [SOURCES-1:0][PTAG_W-1:0]                    event_tag;
  logic [SOURCES-1:0][MASK_W-1:0]                    event_mask;
  logic [SOURCES-1:0][DATA_W-1:0]                    event_data;
  logic [SOURCES-1:0][BANKS-1:0]                     overflow;
  logic [BANKS-1:0][SOURCES-1:0]                     overflow_q;
  logic [SOURCES-1:0][SET_W-1:0]                     overflow_set_q;
  logic [SOURCES-1:0][SETS-1:0]                      event_slot;
  logic [BANKS-1:0][SETS-1:0]                        overflow_sets;

  logic [BANKS-1:0][SOURCES-1:0]                     queue_valid;
  logic [BANKS-1:0][SOURCES-1:0]                     queue_grant;
  logic [BANKS-1:0][SOURCES-1:0]                     queue_overflow;
  logic [BANKS-1:0][SOURCES-1:0][ENTRY_W-1:0]        queue_entry;
  logic [BANKS-1:0][SOURCES-1:0]                     queue_atomic;
  logic [BANKS-1:0][SOURCES-1:0][SET_W-1:0]          queue_set;
  logic [BANKS-1:0][SOURCES-1:0][PTAG_W-1:0]         queue_tag;
  logic [BANKS-1:0][SOURCES-1:0][MASK_W-1:0]         queue_mask;
  logic [BANKS-1:0][SOURCES-1:0][DATA_W-1:0]         queue_data;

  logic [BANKS-1:0]                                  feed_valid;
  logic [BANKS-1:0][FEED_OP_W-1:0]                   feed_op;
  logic [BANKS-1:0][SET_W-1:0]                       feed_set;
  logic [BANKS-1:0][PTAG_W-1:0]                      feed_tag;
  logic [BANKS-1:0][MASK_W-1:0]                      feed_mask;
  logic [BANKS-1:0][DATA_W-1:0]                      feed_data;
  logic [BANKS-1:0]                                  flush_pending;
  logic [BANKS-1:0]                                  kept;

  logic [SMS-1:0]                                    park_valid;
  logic [SMS-1:0]                                    park_ready;
  logic [SMS-1:0][1:0]                               park_op;
  logic [SMS-1:0][SM_WARP_W-1:0]                     park_warp;
  logic [SMS-1:0]                                    park_space;
  logic [SMS-1:0]                                    park_width;
  logic [SMS-1:0][PRED_W-1:0]                        park_pred;
  logic [SMS-1:0][PARK_ADDR_W-1:0]                   park_addr;
  logic [SMS-1:0][VALUE_W-1:0]                       park_value;
  logic [SMS-1:0][TIMEOUT_W-1:0]                     park_timeout;

  logic [BANKS-1:0]                                  op_valid;
  logic                                              op_remove;
  logic [SET_W-1:0]                                  op_set;
  logic [PTAG_W-1:0]                                 op_tag;
  logic [FIELDS_W-1:0]                               op_fields;
  logic [SET_W-1:0]                                  directory_set;
  logic [TRACKED-1:0]                                inflight_valid;
  logic [TRACKED-1:0][7:0]                           inflight_slot;
  logic                                              park_busy;
  logic                                              parked_any;

  logic [BANKS-1:0][WAKE_LANES-1:0]                  bank_wake_valid;
  logic [BANKS-1:0][WAKE_LANES*WARP_W-1:0]           bank_wake_warp;
  logic [BANKS-1:0][WAKE_LANES*REASON_W-1:0]         bank_wake_reason;
  logic [SMS-1:0][WAKE_LANES-1:0]                    wake_credit;
  logic [SMS-1:0][WAKE_LANES-1:0]                    wake_valid;
  logic [SMS-1:0][WAKE_LANES*SM_WARP_W-1:0]          wake_warp;
  logic [SMS-1:0][WAKE_LANES*REASON_W-1:0]           wake_reason;
  logic [WARPS-1:0]                                  woken;
  logic [WARPS-1:0]                                  pending;

  logic [BANKS-1:0]                                  feed_work;
  logic [3:0]                                        quiet_q;
  logic [2:0]                                        drop_count;
  logic [2:0]                                        overflow_count;

  // ---------------------------------------------------------------- SM port bundles
  assign snp_valid[0]          = sm0_snp_valid;
  assign snp_atomic[0]         = sm0_snp_atomic;
  assign snp_sector[0]         = sm0_snp_sector;
  assign snp_mask[0]           = sm0_snp_mask;
  assign snp_data[0]           = sm0_snp_data;

  assign snp_valid[1]          = sm1_snp_valid;
  assign snp_atomic[1]         = sm1_snp_atomic;
  assign snp_sector[1]         = sm1_snp_sector;
  assign snp_mask[1]           = sm1_snp_mask;
  assign snp_data[1]           = sm1_snp_data;

  assign snp_valid[2]          = sm2_snp_valid;
  assign snp_atomic[2]         = sm2_snp_atomic;
  assign snp_sector[2]         = sm2_snp_sector;
  assign snp_mask[2]           = sm2_snp_mask;
  assign snp_data[2]           = sm2_snp_data;

  assign snp_valid[3]          = sm3_snp_valid;
  assign snp_atomic[3]         = sm3_snp_atomic;
  assign snp_sector[3]         = sm3_snp_sector;
  assign snp_mask[3]           = sm3_snp_mask;
  assign snp_data[3]           = sm3_snp_data;

  assign park_valid[0]         = sm0_park_valid;
  assign park_op[0]            = sm0_park_op;
  assign park_warp[0]          = sm0_park_warp;
  assign park_space[0]         = sm0_park_space;
  assign park_width[0]         = sm0_park_width;
  assign park_pred[0]          = sm0_park_pred;
  assign park_addr[0]          = sm0_park_addr;
  assign park_value[0]         = sm0_park_value;
  assign park_timeout[0]       = sm0_park_timeout;
  assign sm0_park_ready        = park_ready[0];

  assign park_valid[1]         = sm1_park_valid;
  assign park_op[1]            = sm1_park_op;
  assign park_warp[1]          = sm1_park_warp;
  assign park_space[1]         = sm1_park_space;
  assign park_width[1]         = sm1_park_width;
  assign park_pred[1]          = sm1_park_pred;
  assign park_addr[1]          = sm1_park_addr;
  assign park_value[1]         = sm1_park_value;
  assign park_timeout[1]       = sm1_park_timeout;
  assign sm1_park_ready        = park_ready[1];

  assign park_valid[2]         = sm2_park_valid;
  assign park_op[2]            = sm2_park_op;
  assign park_warp[2]          = sm2_park_warp;
  assign park_space[2]         = sm2_park_space;
  assign park_width[2]         = sm2_park_width;
  assign park_pred[2]          = sm2_park_pred;
  assign park_addr[2]          = sm2_park_addr;
  assign park_value[2]         = sm2_park_value;
  assign park_timeout[2]       = sm2_park_timeout;
  assign sm2_park_ready        = park_ready[2];

  assign park_valid[3]         = sm3_park_valid;
  assign park_op[3]            = sm3_park_op;
  assign park_warp[3]          = sm3_park_warp;
  assign park_space[3]         = sm3_park_space;
  assign park_width[3]         = sm3_park_width;
  assign park_pred[3]          = sm3_park_pred;
  assign park_addr[3]          = sm3_park_addr;
  assign park_value[3]         = sm3_park_value;
  assign park_timeout[3]       = sm3_park_timeout;
  assign sm3_park_ready        = park_ready[3];

  assign wake_credit[0]        = sm0_wake_credit;
  assign sm0_wake_valid        = wake_valid[0];
  assign sm0_wake_warp         = wake_warp[0];
  assign sm0_wake_reason       = wake_reason[0];

  assign wake_credit[1]        = sm1_wake_credit;
  assign sm1_wake_valid        = wake_valid[1];
  assign sm1_wake_warp         = wake_warp[1];
  assign sm1_wake_reason       = wake_reason[1];

  assign wake_credit[2]        = sm2_wake_credit;
  assign sm2_wake_valid        = wake_valid[2];
  assign sm2_wake_warp         = wake_warp[2];
  assign sm2_wake_reason       = wake_reason[2];

  assign wake_credit[3]        = sm3_wake_credit;
  assign sm3_wake_valid        = wake_valid[3];
  assign sm3_wake_warp         = wake_warp[3];
  assign sm3_wake_reason       = wake_reason[3];

  // ---------------------------------------------------------------- bank port bundles
  assign bank_wake_valid[0]      = bank0_wake_valid;
  assign bank_wake_warp[0]       = bank0_wake_warp;
  assign bank_wake_reason[0]     = bank0_wake_reason;
  assign bank0_feed_valid        = feed_valid[0];
  assign bank0_feed_op           = feed_op[0];
  assign bank0_feed_set          = feed_set[0];
  assign bank0_feed_tag          = feed_tag[0];
  assign bank0_feed_mask         = feed_mask[0];
  assign bank0_feed_data         = feed_data[0];

  assign bank_wake_valid[1]      = bank1_wake_valid;
  assign bank_wake_warp[1]       = bank1_wake_warp;
  assign bank_wake_reason[1]     = bank1_wake_reason;
  assign bank1_feed_valid        = feed_valid[1];
  assign bank1_feed_op           = feed_op[1];
  assign bank1_feed_set          = feed_set[1];
  assign bank1_feed_tag          = feed_tag[1];
  assign bank1_feed_mask         = feed_mask[1];
  assign bank1_feed_data         = feed_data[1];

  assign bank_wake_valid[2]      = bank2_wake_valid;
  assign bank_wake_warp[2]       = bank2_wake_warp;
  assign bank_wake_reason[2]     = bank2_wake_reason;
  assign bank2_feed_valid        = feed_valid[2];
  assign bank2_feed_op           = feed_op[2];
  assign bank2_feed_set          = feed_set[2];
  assign bank2_feed_tag          = feed_tag[2];
  assign bank2_feed_mask         = feed_mask[2];
  assign bank2_feed_data         = feed_data[2];

  assign bank_wake_valid[3]      = bank3_wake_valid;
  assign bank_wake_warp[3]       = bank3_wake_warp;
  assign bank_wake_reason[3]     = bank3_wake_reason;
  assign bank3_feed_valid        = feed_valid[3];
  assign bank3_feed_op           = feed_op[3];
  assign bank3_feed_set          = feed_set[3];
  assign bank3_feed_tag          = feed_tag[3];
  assign bank3_feed_mask         = feed_mask[3];
  assign bank3_feed_data         = feed_data[3];

  // ---------------------------------------------------------------- reset and edge registers
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold_q      <= 1'b0;
      bist_hold_seen_q <= 1'b0;
      bist_mode_q      <= 1'b0;
      bist_ce_q        <= 1'b0;
      bist_we_q        <= 1'b0;
      bist_cmp_q       <= 1'b0;
      bist_fail_clr_q  <= 1'b0;
      bist_exit_q      <= 1'b0;
      service_req_q    <= '0;
    end else begin
      bist_hold_q      <= bist_hold;
      bist_hold_seen_q <= bist_hold_q;
      bist_mode_q      <= bist_mode;
      bist_ce_q        <= bist_ce;
      bist_we_q        <= bist_we;
      bist_cmp_q       <= bist_cmp;
      bist_fail_clr_q  <= bist_fail_clr;
      bist_exit_q      <= bist_exit;
      service_req_q    <= {bank3_service_req, bank2_service_req, bank1_service_req, bank0_service_req};
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q  <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_exp_q   <= bist_exp;
    occupancy_q  <= {bank3_occupancy, bank2_occupancy, bank1_occupancy, bank0_occupancy};
  end

  assign flush_all = bist_hold_q & ~bist_hold_seen_q;

  // ---------------------------------------------------------------- event inputs
  for (genvar k = 0; k < SMS; k++) begin : g_snoop
    wam_router_input #(
      .SECTOR_W (SHARED_SECTOR_W),
      .GLOBAL   (1'b0),
      .SM       (2'(k)),
      .TRACKED  (TRACKED)
    ) u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (snp_valid[k]),
      .in_atomic      (snp_atomic[k]),
      .in_sector      (snp_sector[k]),
      .in_mask        (snp_mask[k]),
      .in_data        (snp_data[k]),
      .occupancy      (occupancy_q),
      .inflight_valid (inflight_valid),
      .inflight_slot  (inflight_slot),
      .drop_all       (bist_mode_q),
      .arrival        (arrival[k]),
      .request        (request[k]),
      .dropped        (dropped[k]),
      .event_atomic   (event_atomic[k]),
      .event_set      (event_set[k]),
      .event_tag      (event_tag[k]),
      .event_mask     (event_mask[k]),
      .event_data     (event_data[k])
    );
  end

  // Every L2 op other than a store is an atomic.
  assign tap_atomic = tap_op != L2_OP_STORE;

  wam_router_input #(
    .SECTOR_W (GLOBAL_SECTOR_W),
    .GLOBAL   (1'b1),
    .SM       (2'd0),
    .TRACKED  (TRACKED)
  ) u_tap_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (tap_valid),
    .in_atomic      (tap_atomic),
    .in_sector      (tap_sector),
    .in_mask        (tap_mask),
    .in_data        (tap_data),
    .occupancy      (occupancy_q),
    .inflight_valid (inflight_valid),
    .inflight_slot  (inflight_slot),
    .drop_all       (bist_mode_q),
    .arrival        (arrival[TAP]),
    .request        (request[TAP]),
    .dropped        (dropped[TAP]),
    .event_atomic   (event_atomic[TAP]),
    .event_set      (event_set[TAP]),
    .event_tag      (event_tag[TAP]),
    .event_mask     (event_mask[TAP]),
    .event_data     (event_data[TAP])
  );

  // ---------------------------------------------------------------- overflow marks
  // Overflow marks reach the flush vectors a cycle late, which keeps the set
  // filter off the flush vectors' inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= queue_overflow;
    end
  end

  always_ff @(posedge clk) begin
    overflow_set_q <= event_set;
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_slot
    assign event_slot[s] = SETS'(1) << overflow_set_q[s];
  end

  // ---------------------------------------------------------------- source and bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      wam_router_queue #(
        .WIDTH (ENTRY_W)
      ) u_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .arrival  (arrival[s][b]),
        .request  (request[s][b]),
        .entry_in ({event_atomic[s], event_set[s], event_tag[s], event_mask[s], event_data[s]}),
        .grant    (queue_grant[b][s]),
        .valid    (queue_valid[b][s]),
        .entry    (queue_entry[b][s]),
        .overflow (queue_overflow[b][s])
      );

      assign {queue_atomic[b][s], queue_set[b][s], queue_tag[b][s], queue_mask[b][s], queue_data[b][s]}
             = queue_entry[b][s];
      assign overflow[s][b] = overflow_q[b][s];
    end

    // marks of this bank
    logic [SETS-1:0] marks;

    always_comb begin
      marks = '0;
      for (int s = 0; s < SOURCES; s++) begin
        marks = marks | ({SETS{overflow_q[b][s]}} & event_slot[s]);
      end
    end

    assign overflow_sets[b] = marks;

    // ---------------------------------------------------------------- bank feed
    wam_router_arbiter #(
      .SOURCES  (SOURCES),
      .FIELDS_W (FIELDS_W)
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .queue_valid   (queue_valid[b]),
      .queue_atomic  (queue_atomic[b]),
      .queue_set     (queue_set[b]),
      .queue_tag     (queue_tag[b]),
      .queue_mask    (queue_mask[b]),
      .queue_data    (queue_data[b]),
      .queue_grant   (queue_grant[b]),
      .op_valid      (op_valid[b]),
      .op_remove     (op_remove),
      .op_set        (op_set),
      .op_tag        (op_tag),
      .op_fields     (op_fields),
      .directory_set (directory_set),
      .overflow_sets (overflow_sets[b]),
      .flush_all     (flush_all),
      .flush_parks   (bist_hold_q),
      .clear         (bist_exit_q),
      .service_req   (service_req_q[b]),
      .flush_pending (flush_pending[b]),
      .kept          (kept[b]),
      .feed_valid    (feed_valid[b]),
      .feed_op       (feed_op[b]),
      .feed_set      (feed_set[b]),
      .feed_tag      (feed_tag[b]),
      .feed_mask     (feed_mask[b]),
      .feed_data     (feed_data[b]),
      .lookup        (stat_lookups[b])
    );
  end

  // ---------------------------------------------------------------- park controller
  wam_park_ctrl #(
    .TRACKED  (TRACKED),
    .FIELDS_W (FIELDS_W)
  ) u_park (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (bist_hold_q),
    .clear          (bist_exit_q),
    .park_valid     (park_valid),
    .park_ready     (park_ready),
    .park_op        (park_op),
    .park_warp      (park_warp),
    .park_space     (park_space),
    .park_width     (park_width),
    .park_pred      (park_pred),
    .park_addr      (park_addr),
    .park_value     (park_value),
    .park_timeout   (park_timeout),
    .kept           (kept),
    .pending        (pending),
    .woken          (woken),
    .op_valid       (op_valid),
    .op_remove      (op_remove),
    .op_set         (op_set),
    .op_tag         (op_tag),
    .op_fields      (op_fields),
    .directory_set  (directory_set),
    .inflight_valid (inflight_valid),
    .inflight_slot  (inflight_slot),
    .bist_mode      (bist_mode_q),
    .bist_ce        (bist_ce_q),
    .bist_we        (bist_we_q),
    .bist_addr      (bist_addr_q),
    .bist_wdata     (bist_wdata_q),
    .bist_cmp       (bist_cmp_q),
    .bist_exp       (bist_exp_q),
    .bist_fail_clr  (bist_fail_clr_q),
    .bist_fail      (bist_fail),
    .busy           (park_busy),
    .parked_any     (parked_any),
    .park_err       (stat_park_err),
    .op_err         (stat_op_err),
    .err_warp       (stat_err_warp)
  );

  // ---------------------------------------------------------------- wakes
  wam_park_wake u_wake (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_wake_valid  (bank_wake_valid),
    .bank_wake_warp   (bank_wake_warp),
    .bank_wake_reason (bank_wake_reason),
    .wake_credit      (wake_credit),
    .wake_valid       (wake_valid),
    .wake_warp        (wake_warp),
    .wake_reason      (wake_reason),
    .woken            (woken),
    .pending          (pending)
  );

  // ---------------------------------------------------------------- BIST drain
  // Lookups can only wake warps that are still parked, so the quiet count
  // waits for parks, removals and flushes alone.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      feed_work[b] = feed_valid[b] && feed_op[b] != FEED_WRITE && feed_op[b] != FEED_ATOMIC;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q      <= '0;
      bist_drained <= 1'b0;
    end else begin
      if (|feed_work) begin
        quiet_q <= '0;
      end else if (quiet_q != 4'(QUIET)) begin
        quiet_q <= quiet_q + 4'd1;
      end
      bist_drained <= bist_hold_q & ~parked_any & ~(|flush_pending) & ~park_busy & (quiet_q == 4'(QUIET));
    end
  end

  // ---------------------------------------------------------------- statistics
  // Drops and overflows are counted from registers, a cycle after the filter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped;
    end
  end

  always_comb begin
    drop_count     = '0;
    overflow_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      drop_count     = drop_count + 3'(dropped_q[s]);
      overflow_count = overflow_count + 3'(|overflow[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drops     <= '0;
      stat_overflows <= '0;
    end else begin
      stat_drops     <= drop_count;
      stat_overflows <= overflow_count;
    end
  end

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
