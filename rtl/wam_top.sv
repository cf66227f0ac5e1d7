// ============================================================================
// wam_top.sv: wait-on-address monitor of one shader cluster
// ============================================================================

module wam_top
  import wam_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hclk,
  input  logic                             hresetn,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out,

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

  input  logic                             l2_in_valid,
  input  logic [3:0]                       l2_in_op,
  input  logic [1:0]                       l2_in_sm,
  input  logic [12:0]                      l2_in_id,
  input  logic [GLOBAL_SECTOR_W-1:0]       l2_in_sector,
  input  logic [MASK_W-1:0]                l2_in_mask,
  input  logic [DATA_W-1:0]                l2_in_data,

  output logic                             l2_out_valid,
  output logic [3:0]                       l2_out_op,
  output logic [1:0]                       l2_out_sm,
  output logic [12:0]                      l2_out_id,
  output logic [GLOBAL_SECTOR_W-1:0]       l2_out_sector,
  output logic [MASK_W-1:0]                l2_out_mask,
  output logic [DATA_W-1:0]                l2_out_data,

  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic [31:0]                      ahb_hrdata
);

  // ---------------------------------------------------------------- scan chain slices
  localparam int ROUTER_SCAN = BANKS * BANK_CHAINS;
  localparam int TOP_SCAN    = ROUTER_SCAN + ROUTER_CHAINS;

  // ---------------------------------------------------------------- resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_hclk_n;
  logic fabric_rst_clk_n;

  logic [BANKS-1:0] bank_rst_q;
  logic             router_rst_q;

  // ---------------------------------------------------------------- L2 tap
  logic                       tap_valid;
  logic [3:0]                 tap_op;
  logic [GLOBAL_SECTOR_W-1:0] tap_sector;
  logic [MASK_W-1:0]          tap_mask;
  logic [DATA_W-1:0]          tap_data;

  // ---------------------------------------------------------------- router and banks
  logic [BANKS-1:0]                        feed_valid;
  logic [BANKS-1:0][FEED_OP_W-1:0]         feed_op;
  logic [BANKS-1:0][SET_W-1:0]             feed_set;
  logic [BANKS-1:0][PTAG_W-1:0]            feed_tag;
  logic [BANKS-1:0][MASK_W-1:0]            feed_mask;
  logic [BANKS-1:0][DATA_W-1:0]            feed_data;
  logic [BANKS-1:0][MAX_WAYS-1:0]          wake_valid;
  logic [BANKS-1:0][MAX_WAYS*WARP_W-1:0]   wake_warp;
  logic [BANKS-1:0][MAX_WAYS*REASON_W-1:0] wake_reason;
  logic [BANKS-1:0][SETS-1:0]              occupancy;
  logic [BANKS-1:0]                        service_req;
  logic [BANKS-1:0]                        bank_tick;

  // ---------------------------------------------------------------- BIST buses
  logic                         router_bist_hold;
  logic                         router_bist_drained;
  logic                         router_bist_mode;
  logic                         router_bist_ce;
  logic                         router_bist_we;
  logic [7:0]                   router_bist_addr;
  logic                         router_bist_wdata;
  logic                         router_bist_cmp;
  logic                         router_bist_exp;
  logic                         router_bist_fail_clr;
  logic                         router_bist_exit;
  logic                         router_bist_fail;
  logic [BANKS-1:0]             bank_bist_mode;
  logic [BANKS-1:0]             bank_bist_ce;
  logic [BANKS-1:0]             bank_bist_we;
  logic [BANKS*SET_W-1:0]       bank_bist_addr;
  logic [BANKS-1:0]             bank_bist_wdata;
  logic [BANKS-1:0]             bank_bist_cmp;
  logic [BANKS-1:0]             bank_bist_exp;
  logic [BANKS-1:0]             bank_bist_fail_clr;
  logic [BANKS-1:0]             bank_bist_exit;
  logic [BANKS*BANK_MACROS-1:0] bank_bist_fail;

  // ---------------------------------------------------------------- router statistics
  logic [BANKS-1:0]  stat_lookups;
  logic [2:0]        stat_drops;
  logic [2:0]        stat_overflows;
  logic              stat_park_err;
  logic              stat_op_err;
  logic [WARP_W-1:0] stat_err_warp;

  // ---------------------------------------------------------------- register crossing
  logic        request_toggle;
  logic [3:0]  request_index;
  logic        request_write;
  logic [15:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_index;
  logic [15:0] access_wdata;
  logic [31:0] access_rdata;

  // ---------------------------------------------------------------- BIST results
  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_pass;
  logic              bist_fail_seen;
  logic              bist_drain_timeout;
  logic [5:0]        bist_first_fail;
  logic [MACROS-1:0] bist_fail_mask;
  logic [15:0]       bist_cycles;

  // ---------------------------------------------------------------- reset synchronizers
  // Each copy in the other domain is taken after its own synchronizer, so the
  // fabric side sees the core leave reset only once it has.
  //
  // A fabric reset alone reaches the core end of the handshake at least one
  // clk edge before the cleared request toggle does, as long as hclk runs at
  // most half the clk rate. A faster hclk would let the core end replay the
  // last access.
  wam_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .bypass_n    (rst_n),
    .reset_out_n (core_rst_n)
  );

  wam_reset_sync u_fabric_reset (
    .clk         (hclk),
    .test_mode   (test_mode),
    .reset_in_n  (hresetn),
    .bypass_n    (hresetn),
    .reset_out_n (fabric_rst_n)
  );

  wam_reset_sync u_core_reset_hclk (
    .clk         (hclk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .bypass_n    (rst_n),
    .reset_out_n (core_rst_hclk_n)
  );

  wam_reset_sync u_fabric_reset_clk (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (fabric_rst_n),
    .bypass_n    (hresetn),
    .reset_out_n (fabric_rst_clk_n)
  );

  // ---------------------------------------------------------------- partition resets
  // Every partition takes its reset from its own register, to be placed next
  // to it. The keep on each block stops synthesis from merging the copies.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_q[b] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    router_rst_q <= core_rst_n;
  end

  // ---------------------------------------------------------------- L2 request channel
  wam_l2_channel u_l2_channel (
    .clk        (clk),
    .in_valid   (l2_in_valid),
    .in_op      (l2_in_op),
    .in_sm      (l2_in_sm),
    .in_id      (l2_in_id),
    .in_sector  (l2_in_sector),
    .in_mask    (l2_in_mask),
    .in_data    (l2_in_data),
    .out_valid  (l2_out_valid),
    .out_op     (l2_out_op),
    .out_sm     (l2_out_sm),
    .out_id     (l2_out_id),
    .out_sector (l2_out_sector),
    .out_mask   (l2_out_mask),
    .out_data   (l2_out_data),
    .tap_valid  (tap_valid),
    .tap_op     (tap_op),
    .tap_sector (tap_sector),
    .tap_mask   (tap_mask),
    .tap_data   (tap_data)
  );

  // ---------------------------------------------------------------- router
  wam_router u_router (
    .clk               (clk),
    .rst_sync_n        (router_rst_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[ROUTER_SCAN +: ROUTER_CHAINS]),
    .scan_out          (scan_out[ROUTER_SCAN +: ROUTER_CHAINS]),
    .sm0_snp_valid     (sm0_snp_valid),
    .sm0_snp_atomic    (sm0_snp_atomic),
    .sm0_snp_sector    (sm0_snp_sector),
    .sm0_snp_mask      (sm0_snp_mask),
    .sm0_snp_data      (sm0_snp_data),
    .sm0_park_valid    (sm0_park_valid),
    .sm0_park_ready    (sm0_park_ready),
    .sm0_park_op       (sm0_park_op),
    .sm0_park_warp     (sm0_park_warp),
    .sm0_park_space    (sm0_park_space),
    .sm0_park_width    (sm0_park_width),
    .sm0_park_pred     (sm0_park_pred),
    .sm0_park_addr     (sm0_park_addr),
    .sm0_park_value    (sm0_park_value),
    .sm0_park_timeout  (sm0_park_timeout),
    .sm0_wake_valid    (sm0_wake_valid),
    .sm0_wake_warp     (sm0_wake_warp),
    .sm0_wake_reason   (sm0_wake_reason),
    .sm0_wake_credit   (sm0_wake_credit),
    .sm1_snp_valid     (sm1_snp_valid),
    .sm1_snp_atomic    (sm1_snp_atomic),
    .sm1_snp_sector    (sm1_snp_sector),
    .sm1_snp_mask      (sm1_snp_mask),
    .sm1_snp_data      (sm1_snp_data),
    .sm1_park_valid    (sm1_park_valid),
    .sm1_park_ready    (sm1_park_ready),
    .sm1_park_op       (sm1_park_op),
    .sm1_park_warp     (sm1_park_warp),
    .sm1_park_space    (sm1_park_space),
    .sm1_park_width    (sm1_park_width),
    .sm1_park_pred     (sm1_park_pred),
    .sm1_park_addr     (sm1_park_addr),
    .sm1_park_value    (sm1_park_value),
    .sm1_park_timeout  (sm1_park_timeout),
    .sm1_wake_valid    (sm1_wake_valid),
    .sm1_wake_warp     (sm1_wake_warp),
    .sm1_wake_reason   (sm1_wake_reason),
    .sm1_wake_credit   (sm1_wake_credit),
    .sm2_snp_valid     (sm2_snp_valid),
    .sm2_snp_atomic    (sm2_snp_atomic),
    .sm2_snp_sector    (sm2_snp_sector),
    .sm2_snp_mask      (sm2_snp_mask),
    .sm2_snp_data      (sm2_snp_data),
    .sm2_park_valid    (sm2_park_valid),
    .sm2_park_ready    (sm2_park_ready),
    .sm2_park_op       (sm2_park_op),
    .sm2_park_warp     (sm2_park_warp),
    .sm2_park_space    (sm2_park_space),
    .sm2_park_width    (sm2_park_width),
    .sm2_park_pred     (sm2_park_pred),
    .sm2_park_addr     (sm2_park_addr),
    .sm2_park_value    (sm2_park_value),
    .sm2_park_timeout  (sm2_park_timeout),
    .sm2_wake_valid    (sm2_wake_valid),
    .sm2_wake_warp     (sm2_wake_warp),
    .sm2_wake_reason   (sm2_wake_reason),
    .sm2_wake_credit   (sm2_wake_credit),
    .sm3_snp_valid     (sm3_snp_valid),
    .sm3_snp_atomic    (sm3_snp_atomic),
    .sm3_snp_sector    (sm3_snp_sector),
    .sm3_snp_mask      (sm3_snp_mask),
    .sm3_snp_data      (sm3_snp_data),
    .sm3_park_valid    (sm3_park_valid),
    .sm3_park_ready    (sm3_park_ready),
    .sm3_park_op       (sm3_park_op),
    .sm3_park_warp     (sm3_park_warp),
    .sm3_park_space    (sm3_park_space),
    .sm3_park_width    (sm3_park_width),
    .sm3_park_pred     (sm3_park_pred),
    .sm3_park_addr     (sm3_park_addr),
    .sm3_park_value    (sm3_park_value),
    .sm3_park_timeout  (sm3_park_timeout),
    .sm3_wake_valid    (sm3_wake_valid),
    .sm3_wake_warp     (sm3_wake_warp),
    .sm3_wake_reason   (sm3_wake_reason),
    .sm3_wake_credit   (sm3_wake_credit),
    .tap_valid         (tap_valid),
    .tap_op            (tap_op),
    .tap_sector        (tap_sector),
    .tap_mask          (tap_mask),
    .tap_data          (tap_data),
    .bank0_feed_valid  (feed_valid[0]),
    .bank0_feed_op     (feed_op[0]),
    .bank0_feed_set    (feed_set[0]),
    .bank0_feed_tag    (feed_tag[0]),
    .bank0_feed_mask   (feed_mask[0]),
    .bank0_feed_data   (feed_data[0]),
    .bank0_wake_valid  (wake_valid[0]),
    .bank0_wake_warp   (wake_warp[0]),
    .bank0_wake_reason (wake_reason[0]),
    .bank0_occupancy   (occupancy[0]),
    .bank0_service_req (service_req[0]),
    .bank1_feed_valid  (feed_valid[1]),
    .bank1_feed_op     (feed_op[1]),
    .bank1_feed_set    (feed_set[1]),
    .bank1_feed_tag    (feed_tag[1]),
    .bank1_feed_mask   (feed_mask[1]),
    .bank1_feed_data   (feed_data[1]),
    .bank1_wake_valid  (wake_valid[1]),
    .bank1_wake_warp   (wake_warp[1]),
    .bank1_wake_reason (wake_reason[1]),
    .bank1_occupancy   (occupancy[1]),
    .bank1_service_req (service_req[1]),
    .bank2_feed_valid  (feed_valid[2]),
    .bank2_feed_op     (feed_op[2]),
    .bank2_feed_set    (feed_set[2]),
    .bank2_feed_tag    (feed_tag[2]),
    .bank2_feed_mask   (feed_mask[2]),
    .bank2_feed_data   (feed_data[2]),
    .bank2_wake_valid  (wake_valid[2]),
    .bank2_wake_warp   (wake_warp[2]),
    .bank2_wake_reason (wake_reason[2]),
    .bank2_occupancy   (occupancy[2]),
    .bank2_service_req (service_req[2]),
    .bank3_feed_valid  (feed_valid[3]),
    .bank3_feed_op     (feed_op[3]),
    .bank3_feed_set    (feed_set[3]),
    .bank3_feed_tag    (feed_tag[3]),
    .bank3_feed_mask   (feed_mask[3]),
    .bank3_feed_data   (feed_data[3]),
    .bank3_wake_valid  (wake_valid[3]),
    .bank3_wake_warp   (wake_warp[3]),
    .bank3_wake_reason (wake_reason[3]),
    .bank3_occupancy   (occupancy[3]),
    .bank3_service_req (service_req[3]),
    .bist_hold         (router_bist_hold),
    .bist_drained      (router_bist_drained),
    .bist_mode         (router_bist_mode),
    .bist_ce           (router_bist_ce),
    .bist_we           (router_bist_we),
    .bist_addr         (router_bist_addr),
    .bist_wdata        (router_bist_wdata),
    .bist_cmp          (router_bist_cmp),
    .bist_exp          (router_bist_exp),
    .bist_fail_clr     (router_bist_fail_clr),
    .bist_exit         (router_bist_exit),
    .bist_fail         (router_bist_fail),
    .stat_lookups      (stat_lookups),
    .stat_drops        (stat_drops),
    .stat_overflows    (stat_overflows),
    .stat_park_err     (stat_park_err),
    .stat_op_err       (stat_op_err),
    .stat_err_warp     (stat_err_warp)
  );

  // ---------------------------------------------------------------- watch banks
  wam_bank u_bank0 (
    .clk           (clk),
    .rst_sync_n    (bank_rst_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0 * BANK_CHAINS +: BANK_CHAINS]),
    .feed_valid    (feed_valid[0]),
    .feed_op       (feed_op[0]),
    .feed_set      (feed_set[0]),
    .feed_tag      (feed_tag[0]),
    .feed_mask     (feed_mask[0]),
    .feed_data     (feed_data[0]),
    .tick          (bank_tick[0]),
    .wake_valid    (wake_valid[0]),
    .wake_warp     (wake_warp[0]),
    .wake_reason   (wake_reason[0]),
    .occupancy     (occupancy[0]),
    .service_req   (service_req[0]),
    .bist_mode     (bank_bist_mode[0]),
    .bist_ce       (bank_bist_ce[0]),
    .bist_we       (bank_bist_we[0]),
    .bist_addr     (bank_bist_addr[0 * SET_W +: SET_W]),
    .bist_wdata    (bank_bist_wdata[0]),
    .bist_cmp      (bank_bist_cmp[0]),
    .bist_exp      (bank_bist_exp[0]),
    .bist_fail_clr (bank_bist_fail_clr[0]),
    .bist_exit     (bank_bist_exit[0]),
    .bist_fail     (bank_bist_fail[0 * BANK_MACROS +: BANK_MACROS])
  );

  wam_bank u_bank1 (
    .clk           (clk),
    .rst_sync_n    (bank_rst_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1 * BANK_CHAINS +: BANK_CHAINS]),
    .feed_valid    (feed_valid[1]),
    .feed_op       (feed_op[1]),
    .feed_set      (feed_set[1]),
    .feed_tag      (feed_tag[1]),
    .feed_mask     (feed_mask[1]),
    .feed_data     (feed_data[1]),
    .tick          (bank_tick[1]),
    .wake_valid    (wake_valid[1]),
    .wake_warp     (wake_warp[1]),
    .wake_reason   (wake_reason[1]),
    .occupancy     (occupancy[1]),
    .service_req   (service_req[1]),
    .bist_mode     (bank_bist_mode[1]),
    .bist_ce       (bank_bist_ce[1]),
    .bist_we       (bank_bist_we[1]),
    .bist_addr     (bank_bist_addr[1 * SET_W +: SET_W]),
    .bist_wdata    (bank_bist_wdata[1]),
    .bist_cmp      (bank_bist_cmp[1]),
    .bist_exp      (bank_bist_exp[1]),
    .bist_fail_clr (bank_bist_fail_clr[1]),
    .bist_exit     (bank_bist_exit[1]),
    .bist_fail     (bank_bist_fail[1 * BANK_MACROS +: BANK_MACROS])
  );

  wam_bank u_bank2 (
    .clk           (clk),
    .rst_sync_n    (bank_rst_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2 * BANK_CHAINS +: BANK_CHAINS]),
    .feed_valid    (feed_valid[2]),
    .feed_op       (feed_op[2]),
    .feed_set      (feed_set[2]),
    .feed_tag      (feed_tag[2]),
    .feed_mask     (feed_mask[2]),
    .feed_data     (feed_data[2]),
    .tick          (bank_tick[2]),
    .wake_valid    (wake_valid[2]),
    .wake_warp     (wake_warp[2]),
    .wake_reason   (wake_reason[2]),
    .occupancy     (occupancy[2]),
    .service_req   (service_req[2]),
    .bist_mode     (bank_bist_mode[2]),
    .bist_ce       (bank_bist_ce[2]),
    .bist_we       (bank_bist_we[2]),
    .bist_addr     (bank_bist_addr[2 * SET_W +: SET_W]),
    .bist_wdata    (bank_bist_wdata[2]),
    .bist_cmp      (bank_bist_cmp[2]),
    .bist_exp      (bank_bist_exp[2]),
    .bist_fail_clr (bank_bist_fail_clr[2]),
    .bist_exit     (bank_bist_exit[2]),
    .bist_fail     (bank_bist_fail[2 * BANK_MACROS +: BANK_MACROS])
  );

  wam_bank u_bank3 (
    .clk           (clk),
    .rst_sync_n    (bank_rst_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3 * BANK_CHAINS +: BANK_CHAINS]),
    .feed_valid    (feed_valid[3]),
    .feed_op       (feed_op[3]),
    .feed_set      (feed_set[3]),
    .feed_tag      (feed_tag[3]),
    .feed_mask     (feed_mask[3]),
    .feed_data     (feed_data[3]),
    .tick          (bank_tick[3]),
    .wake_valid    (wake_valid[3]),
    .wake_warp     (wake_warp[3]),
    .wake_reason   (wake_reason[3]),
    .occupancy     (occupancy[3]),
    .service_req   (service_req[3]),
    .bist_mode     (bank_bist_mode[3]),
    .bist_ce       (bank_bist_ce[3]),
    .bist_we       (bank_bist_we[3]),
    .bist_addr     (bank_bist_addr[3 * SET_W +: SET_W]),
    .bist_wdata    (bank_bist_wdata[3]),
    .bist_cmp      (bank_bist_cmp[3]),
    .bist_exp      (bank_bist_exp[3]),
    .bist_fail_clr (bank_bist_fail_clr[3]),
    .bist_exit     (bank_bist_exit[3]),
    .bist_fail     (bank_bist_fail[3 * BANK_MACROS +: BANK_MACROS])
  );

  // ---------------------------------------------------------------- AHB-Lite slave
  wam_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst_n         (core_rst_hclk_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata)
  );

  // ---------------------------------------------------------------- register crossing, core side
  wam_reg_sync u_reg_sync (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_clk_n),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata)
  );

  // ---------------------------------------------------------------- register file
  wam_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .stat_lookups       (stat_lookups),
    .stat_drops         (stat_drops),
    .stat_overflows     (stat_overflows),
    .stat_park_err      (stat_park_err),
    .stat_op_err        (stat_op_err),
    .stat_err_warp      (stat_err_warp),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_seen     (bist_fail_seen),
    .bist_drain_timeout (bist_drain_timeout),
    .bist_first_fail    (bist_first_fail),
    .bist_fail_mask     (bist_fail_mask),
    .bist_cycles        (bist_cycles),
    .bank_tick          (bank_tick)
  );

  // ---------------------------------------------------------------- BIST controller
  wam_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_seen       (bist_fail_seen),
    .drain_timeout   (bist_drain_timeout),
    .first_fail      (bist_first_fail),
    .fail_mask       (bist_fail_mask),
    .cycles          (bist_cycles),
    .router_hold     (router_bist_hold),
    .router_drained  (router_bist_drained),
    .router_mode     (router_bist_mode),
    .router_ce       (router_bist_ce),
    .router_we       (router_bist_we),
    .router_addr     (router_bist_addr),
    .router_wdata    (router_bist_wdata),
    .router_cmp      (router_bist_cmp),
    .router_exp      (router_bist_exp),
    .router_fail_clr (router_bist_fail_clr),
    .router_exit     (router_bist_exit),
    .router_fail     (router_bist_fail),
    .bank_mode       (bank_bist_mode),
    .bank_ce         (bank_bist_ce),
    .bank_we         (bank_bist_we),
    .bank_addr       (bank_bist_addr),
    .bank_wdata      (bank_bist_wdata),
    .bank_cmp        (bank_bist_cmp),
    .bank_exp        (bank_bist_exp),
    .bank_fail_clr   (bank_bist_fail_clr),
    .bank_exit       (bank_bist_exit),
    .bank_fail       (bank_bist_fail)
  );

  // ---------------------------------------------------------------- top scan chains
  // The flow stitches the top's own chains, so their outputs are tied low here.
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
