// ============================================================================
// wam_bank.sv: watch bank partition
// ============================================================================

module wam_bank
  import wam_pkg::*;
#(
  parameter int WAYS = MAX_WAYS
) (
  input  logic                           clk,
  input  logic                           rst_sync_n,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]         scan_out,

  input  logic                           feed_valid,
  input  logic [FEED_OP_W-1:0]           feed_op,
  input  logic [SET_W-1:0]               feed_set,
  input  logic [PTAG_W-1:0]              feed_tag,
  input  logic [MASK_W-1:0]              feed_mask,
  input  logic [DATA_W-1:0]              feed_data,
  input  logic                           tick,

  output logic [WAKE_LANES-1:0]          wake_valid,
  output logic [WAKE_LANES*WARP_W-1:0]   wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0] wake_reason,
  output logic [SETS-1:0]                occupancy,
  output logic                           service_req,

  input  logic                           bist_mode,
  input  logic                           bist_ce,
  input  logic                           bist_we,
  input  logic [SET_W-1:0]               bist_addr,
  input  logic                           bist_wdata,
  input  logic                           bist_cmp,
  input  logic                           bist_exp,
  input  logic                           bist_fail_clr,
  input  logic                           bist_exit,
  output logic [BANK_MACROS-1:0]         bist_fail
);

  // ---------------------------------------------------------------- macro word fields
  localparam int TAG_VALID    = TAG_WORD_W - 1;
  localparam int TAG_FIELD    = OFFSET_W + 1;
  localparam int TAG_OFFSET   = 1;
  localparam int TAG_WIDE     = 0;
  localparam int RECORD_WARP  = 0;
  localparam int RECORD_PRED  = WARP_W;
  localparam int RECORD_SPACE = WARP_W + PRED_W;
  localparam int RECORD_PAD   = RECORD_WORD_W - RECORD_SPACE - 1;

  localparam int WORD_W       = VALUE_W / 2;
  localparam int WORDS        = DATA_W / WORD_W;
  localparam int BYTES        = WORD_W / 8;

  localparam int FAIL_RECORD  = MAX_WAYS;
  localparam int FAIL_VALUE   = 2 * MAX_WAYS;

  typedef struct packed {
    logic lookup;
    logic atomic;
    logic remove;
    logic flush;
    logic timeout;
    logic park_full;
  } kind_t;

  // ---------------------------------------------------------------- reset and BIST bus
  logic                   reset_n;
  logic                   bist_mode_q;
  logic                   bist_ce_q;
  logic                   bist_we_q;
  logic [SET_W-1:0]       bist_addr_q;
  logic                   bist_wdata_q;
  logic                   bist_cmp_q;
  logic                   bist_exp_q;
  logic                   bist_fail_clr_q;
  logic                   bist_exit_q;
  logic [BANK_MACROS-1:0] macro_fail;

  // ---------------------------------------------------------------- stage 1: feed input register
  logic             park_request;
  logic [WAYS-1:0]  free_way;
  logic             free_any;
  logic             timeout_pending;
  logic [SET_W-1:0] timeout_set;
  logic [WAYS-1:0]  timeout_ways;
  logic             feed_clk;

  logic                 s1_enable;
  logic                 s1_valid;
  logic                 s1_timeout;
  logic [FEED_OP_W-1:0] s1_op;
  logic [SET_W-1:0]     s1_set;
  logic [SET_W-1:0]     s1_address;
  logic [WAYS-1:0]      s1_alloc;
  logic                 s1_value_we;
  logic [WAYS-1:0]      s1_scope;
  logic [PTAG_W-1:0]    s1_tag;
  logic [MASK_W-1:0]    s1_mask;
  logic [DATA_W-1:0]    s1_data;

  kind_t                     s1_kind;
  logic [WAYS-1:0]           s1_keep;
  logic [WAYS-1:0]           read_valid;
  logic [WAYS-1:0]           read_lost;
  logic [WORDS-1:0]          s1_word_touched;
  logic [WORDS-1:0]          s1_word_full;
  logic [SETS-1:0][WAYS-1:0] valid;

  // ---------------------------------------------------------------- macros
  logic [TAG_WORD_W-1:0]           tag_wdata;
  logic [RECORD_WORD_W-1:0]        record_wdata;
  logic [VALUE_WORD_W-1:0]         value_wdata;
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_rdata;

  // The space bit and the pad of the record word are stored but never read,
  // because the partial tag already carries the space. The value word keeps
  // four lanes, so lanes above WAYS go unread in a smaller bank.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][RECORD_WORD_W-1:0] record_rdata;
  logic [VALUE_WORD_W-1:0]            value_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- stage 2: macro read data
  logic              sector_clk;
  kind_t             s2_kind;
  logic [SET_W-1:0]  s2_set;
  logic [WAYS-1:0]   s2_mask;
  logic [WAYS-1:0]   s2_lost;
  logic [WARP_W-1:0] s2_warp;
  logic [PTAG_W-1:0] s2_tag;
  logic [DATA_W-1:0] s2_data;
  logic [WORDS-1:0]  s2_word_touched;
  logic [WORDS-1:0]  s2_word_full;

  logic [WAYS-1:0]              s2_keep;
  logic [WAYS-1:0]              tag_hit;
  logic [WAYS-1:0]              warp_match;
  logic [WAYS-1:0][VALUE_W-1:0] extract_word;
  logic [WAYS-1:0]              extract_touched;
  logic [WAYS-1:0]              extract_full;
  logic [WAYS-1:0]              read_wide;
  logic [WAYS-1:0][PRED_W-1:0]  read_pred;
  logic [WAYS-1:0][WARP_W-1:0]  read_warp;
  logic [WAYS-1:0][VALUE_W-1:0] read_value;

  // ---------------------------------------------------------------- stage 3: extracted words
  logic                         word_clk;
  kind_t                        s3_kind;
  logic [SET_W-1:0]             s3_set;
  logic [WAYS-1:0]              s3_mask;
  logic [WAYS-1:0]              s3_lost;
  logic [WARP_W-1:0]            s3_park_warp;
  logic [WAYS-1:0]              s3_match;
  logic [WAYS-1:0][WARP_W-1:0]  s3_record_warp;
  logic [WAYS-1:0]              s3_tag_hit;
  logic [WAYS-1:0]              s3_touched;
  logic [WAYS-1:0]              s3_full;
  logic [WAYS-1:0]              s3_wide;
  logic [WAYS-1:0][PRED_W-1:0]  s3_pred;
  logic [WAYS-1:0][VALUE_W-1:0] s3_word;
  logic [WAYS-1:0][VALUE_W-1:0] s3_value;

  logic [WAYS-1:0]     s3_keep;
  logic [WAYS-1:0]     predicate_true;
  logic [WAYS-1:0]     candidate;
  logic [REASON_W-1:0] reason;

  // ---------------------------------------------------------------- stage 4: wake decision
  logic [WAYS-1:0]             s4_candidate;
  logic                        s4_park_full;
  logic [WAYS-1:0]             s4_mask;
  logic [SET_W-1:0]            s4_set;
  logic [REASON_W-1:0]         s4_reason;
  logic [WAYS-1:0][WARP_W-1:0] s4_record_warp;
  logic [WARP_W-1:0]           s4_park_warp;

  logic [WAYS-1:0]                wake_ways;
  logic [WAKE_LANES-1:0]          lane_valid;
  logic [WAKE_LANES*WARP_W-1:0]   lane_warp;
  logic [WAKE_LANES*REASON_W-1:0] lane_reason;
  logic [WAKE_LANES-1:0]          wake_valid_q;
  logic [WAKE_LANES*WARP_W-1:0]   wake_warp_q;
  logic [WAKE_LANES*REASON_W-1:0] wake_reason_q;

  // ================================================================ partition edge

  // ---------------------------------------------------------------- reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // ---------------------------------------------------------------- BIST bus register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mode_q     <= 1'b0;
      bist_ce_q       <= 1'b0;
      bist_we_q       <= 1'b0;
      bist_cmp_q      <= 1'b0;
      bist_fail_clr_q <= 1'b0;
      bist_exit_q     <= 1'b0;
    end else begin
      bist_mode_q     <= bist_mode;
      bist_ce_q       <= bist_ce;
      bist_we_q       <= bist_we;
      bist_cmp_q      <= bist_cmp;
      bist_fail_clr_q <= bist_fail_clr;
      bist_exit_q     <= bist_exit;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q  <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_exp_q   <= bist_exp;
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched by the flow, so the ports are placeholders here.
  assign scan_out = '0;

  // ================================================================ stage 1 (F + 1)

  // ---------------------------------------------------------------- feed input register
  // The way of a park is chosen here, behind the feed pins, so that the
  // macro write enables come straight from this register.
  assign park_request = feed_valid & (feed_op == FEED_PARK);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_enable   <= 1'b0;
      s1_valid    <= 1'b0;
      s1_timeout  <= 1'b0;
      s1_alloc    <= '0;
      s1_value_we <= 1'b0;
    end else begin
      s1_enable   <= feed_valid | timeout_pending;
      s1_valid    <= feed_valid;
      s1_timeout  <= ~feed_valid & timeout_pending;
      s1_alloc    <= {WAYS{park_request}} & free_way;
      s1_value_we <= park_request & free_any;
    end
  end

  always_ff @(posedge clk) begin
    s1_op    <= feed_op;
    s1_set   <= feed_valid ? feed_set : timeout_set;
    s1_scope <= timeout_ways;
  end

  // The macros get their own copy of the set, held while idle, so that the
  // address pins at the bank's edge do not load the stage 1 logic net.
  always_ff @(posedge clk) begin
    if (feed_valid) begin
      s1_address <= feed_set;
    end else if (timeout_pending) begin
      s1_address <= timeout_set;
    end
  end

  wam_clock_gate u_gate_feed (
    .clk       (clk),
    .enable    (feed_valid),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    s1_tag  <= feed_tag;
    s1_mask <= feed_mask;
    s1_data <= feed_data;
  end

  // ---------------------------------------------------------------- operation decode
  assign s1_kind.lookup    = s1_valid & (s1_op == FEED_WRITE || s1_op == FEED_ATOMIC);
  assign s1_kind.atomic    = s1_valid & (s1_op == FEED_ATOMIC);
  assign s1_kind.remove    = s1_valid & (s1_op == FEED_REMOVE);
  assign s1_kind.flush     = s1_valid & (s1_op == FEED_FLUSH);
  assign s1_kind.timeout   = s1_timeout;
  assign s1_kind.park_full = s1_valid & (s1_op == FEED_PARK) & ~s1_value_we;

  // ---------------------------------------------------------------- way state
  wam_bank_valid #(
    .WAYS (WAYS)
  ) u_valid (
    .clk          (clk),
    .rst_n        (reset_n),
    .clear        (bist_exit_q),
    .park         (park_request),
    .feed_set     (feed_set),
    .free_way     (free_way),
    .free_any     (free_any),
    .placed       (s1_value_we),
    .placed_set   (s1_set),
    .placed_way   (s1_alloc),
    .free_set     (s4_set),
    .free_ways    (wake_ways),
    .read_set     (s1_set),
    .read_valid   (read_valid),
    .read_lost    (read_lost),
    .valid        (valid),
    .occupancy    (occupancy)
  );

  wam_bank_timeout #(
    .WAYS (WAYS)
  ) u_timeout (
    .clk          (clk),
    .rst_n        (reset_n),
    .clear        (bist_exit_q),
    .tick         (tick),
    .valid        (valid),
    .load         (s1_value_we),
    .load_set     (s1_set),
    .load_way     (s1_alloc),
    .load_timeout (s1_data[PF_TIMEOUT +: TIMEOUT_W]),
    .idle         (~feed_valid),
    .pending      (timeout_pending),
    .pending_set  (timeout_set),
    .pending_ways (timeout_ways),
    .service_req  (service_req)
  );

  // ---------------------------------------------------------------- byte-mask summary
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    assign s1_word_touched[i] = |s1_mask[BYTES*i +: BYTES];
    assign s1_word_full[i]    = &s1_mask[BYTES*i +: BYTES];
  end

  // ---------------------------------------------------------------- macro write words
  assign tag_wdata    = {1'b1, s1_tag, s1_data[PF_OFFSET +: OFFSET_W], s1_data[PF_WIDTH]};
  assign record_wdata = {{RECORD_PAD{1'b0}}, s1_data[PF_SPACE], s1_data[PF_PRED +: PRED_W], s1_data[PF_WARP +: WARP_W]};
  assign value_wdata  = {MAX_WAYS{s1_data[PF_VALUE +: VALUE_W]}};

  // ---------------------------------------------------------------- tag and record arrays
  wam_sram_64x28 u_tag0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .ce            (s1_enable),
    .we            (s1_alloc[0]),
    .addr          (s1_address),
    .wdata         (tag_wdata),
    .rdata         (tag_rdata[0]),
    .bist_mode     (bist_mode_q),
    .bist_ce       (bist_ce_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail_clr (bist_fail_clr_q),
    .fail          (macro_fail[0])
  );

  wam_sram_64x21 u_record0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .ce            (s1_enable),
    .we            (s1_alloc[0]),
    .addr          (s1_address),
    .wdata         (record_wdata),
    .rdata         (record_rdata[0]),
    .bist_mode     (bist_mode_q),
    .bist_ce       (bist_ce_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail_clr (bist_fail_clr_q),
    .fail          (macro_fail[FAIL_RECORD])
  );

  wam_sram_64x28 u_tag1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .ce            (s1_enable),
    .we            (s1_alloc[1]),
    .addr          (s1_address),
    .wdata         (tag_wdata),
    .rdata         (tag_rdata[1]),
    .bist_mode     (bist_mode_q),
    .bist_ce       (bist_ce_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail_clr (bist_fail_clr_q),
    .fail          (macro_fail[1])
  );

  wam_sram_64x21 u_record1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .ce            (s1_enable),
    .we            (s1_alloc[1]),
    .addr          (s1_address),
    .wdata         (record_wdata),
    .rdata         (record_rdata[1]),
    .bist_mode     (bist_mode_q),
    .bist_ce       (bist_ce_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail_clr (bist_fail_clr_q),
    .fail          (macro_fail[FAIL_RECORD + 1])
  );

  if (WAYS > 2) begin : g_way2
    wam_sram_64x28 u_tag2 (
      .clk           (clk),
      .rst_n         (reset_n),
      .ce            (s1_enable),
      .we            (s1_alloc[2]),
      .addr          (s1_address),
      .wdata         (tag_wdata),
      .rdata         (tag_rdata[2]),
      .bist_mode     (bist_mode_q),
      .bist_ce       (bist_ce_q),
      .bist_we       (bist_we_q),
      .bist_addr     (bist_addr_q),
      .bist_wdata    (bist_wdata_q),
      .bist_cmp      (bist_cmp_q),
      .bist_exp      (bist_exp_q),
      .bist_fail_clr (bist_fail_clr_q),
      .fail          (macro_fail[2])
    );

    wam_sram_64x21 u_record2 (
      .clk           (clk),
      .rst_n         (reset_n),
      .ce            (s1_enable),
      .we            (s1_alloc[2]),
      .addr          (s1_address),
      .wdata         (record_wdata),
      .rdata         (record_rdata[2]),
      .bist_mode     (bist_mode_q),
      .bist_ce       (bist_ce_q),
      .bist_we       (bist_we_q),
      .bist_addr     (bist_addr_q),
      .bist_wdata    (bist_wdata_q),
      .bist_cmp      (bist_cmp_q),
      .bist_exp      (bist_exp_q),
      .bist_fail_clr (bist_fail_clr_q),
      .fail          (macro_fail[FAIL_RECORD + 2])
    );
  end else begin : g_no_way2
    assign macro_fail[2]               = 1'b0;
    assign macro_fail[FAIL_RECORD + 2] = 1'b0;
  end

  if (WAYS > 3) begin : g_way3
    wam_sram_64x28 u_tag3 (
      .clk           (clk),
      .rst_n         (reset_n),
      .ce            (s1_enable),
      .we            (s1_alloc[3]),
      .addr          (s1_address),
      .wdata         (tag_wdata),
      .rdata         (tag_rdata[3]),
      .bist_mode     (bist_mode_q),
      .bist_ce       (bist_ce_q),
      .bist_we       (bist_we_q),
      .bist_addr     (bist_addr_q),
      .bist_wdata    (bist_wdata_q),
      .bist_cmp      (bist_cmp_q),
      .bist_exp      (bist_exp_q),
      .bist_fail_clr (bist_fail_clr_q),
      .fail          (macro_fail[3])
    );

    wam_sram_64x21 u_record3 (
      .clk           (clk),
      .rst_n         (reset_n),
      .ce            (s1_enable),
      .we            (s1_alloc[3]),
      .addr          (s1_address),
      .wdata         (record_wdata),
      .rdata         (record_rdata[3]),
      .bist_mode     (bist_mode_q),
      .bist_ce       (bist_ce_q),
      .bist_we       (bist_we_q),
      .bist_addr     (bist_addr_q),
      .bist_wdata    (bist_wdata_q),
      .bist_cmp      (bist_cmp_q),
      .bist_exp      (bist_exp_q),
      .bist_fail_clr (bist_fail_clr_q),
      .fail          (macro_fail[FAIL_RECORD + 3])
    );
  end else begin : g_no_way3
    assign macro_fail[3]               = 1'b0;
    assign macro_fail[FAIL_RECORD + 3] = 1'b0;
  end

  // ---------------------------------------------------------------- value array
  wam_sram_64x256 u_value (
    .clk           (clk),
    .rst_n         (reset_n),
    .ce            (s1_enable),
    .we            (s1_value_we),
    .addr          (s1_address),
    .wdata         (value_wdata),
    .rdata         (value_rdata),
    .bist_mode     (bist_mode_q),
    .bist_ce       (bist_ce_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail_clr (bist_fail_clr_q),
    .fail          (macro_fail[FAIL_VALUE])
  );

  assign bist_fail = macro_fail;

  // ---------------------------------------------------------------- way mask
  // Frees leave stage 4 only, and a park only takes a way that no operation
  // in flight still holds, so clearing on frees keeps every mask exact.
  assign s1_keep = (s1_set == s4_set) ? ~wake_ways : '1;
  assign s2_keep = (s2_set == s4_set) ? ~wake_ways : '1;
  assign s3_keep = (s3_set == s4_set) ? ~wake_ways : '1;

  // ================================================================ stage 2 (F + 2)

  // ---------------------------------------------------------------- stage 2 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_kind <= '0;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge clk) begin
    s2_set  <= s1_set;
    s2_mask <= read_valid & (s1_timeout ? s1_scope : '1) & s1_keep;
    s2_lost <= read_lost;
    s2_warp <= s1_data[PF_WARP +: WARP_W];
  end

  wam_clock_gate u_gate_sector (
    .clk       (clk),
    .enable    (s1_kind.lookup),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    s2_tag          <= s1_tag;
    s2_data         <= s1_data;
    s2_word_touched <= s1_word_touched;
    s2_word_full    <= s1_word_full;
  end

  // ---------------------------------------------------------------- tag compare and extraction
  for (genvar w = 0; w < WAYS; w++) begin : g_read
    assign read_wide[w]  = tag_rdata[w][TAG_WIDE];
    assign read_pred[w]  = record_rdata[w][RECORD_PRED +: PRED_W];
    assign read_warp[w]  = record_rdata[w][RECORD_WARP +: WARP_W];
    assign read_value[w] = value_rdata[VALUE_W*w +: VALUE_W];

    assign tag_hit[w]    = tag_rdata[w][TAG_VALID] & (tag_rdata[w][TAG_FIELD +: PTAG_W] == s2_tag);
    assign warp_match[w] = read_warp[w] == s2_warp;

    wam_bank_extract u_extract (
      .sector       (s2_data),
      .word_touched (s2_word_touched),
      .word_full    (s2_word_full),
      .offset       (tag_rdata[w][TAG_OFFSET +: OFFSET_W]),
      .wide         (read_wide[w]),
      .word         (extract_word[w]),
      .touched      (extract_touched[w]),
      .full         (extract_full[w])
    );
  end

  // ================================================================ stage 3 (F + 3)

  // ---------------------------------------------------------------- stage 3 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_kind <= '0;
    end else begin
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge clk) begin
    s3_set         <= s2_set;
    s3_mask        <= s2_mask & s2_keep;
    s3_lost        <= s2_lost;
    s3_park_warp   <= s2_warp;
    s3_match       <= warp_match;
    s3_record_warp <= read_warp;
  end

  wam_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (s2_kind.lookup),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    s3_tag_hit <= tag_hit;
    s3_touched <= extract_touched;
    s3_full    <= extract_full;
    s3_word    <= extract_word;
    s3_wide    <= read_wide;
    s3_pred    <= read_pred;
    s3_value   <= read_value;
  end

  // ---------------------------------------------------------------- predicates
  for (genvar w = 0; w < WAYS; w++) begin : g_predicate
    wam_bank_predicate u_predicate (
      .word   (s3_word[w]),
      .value  (s3_value[w]),
      .wide   (s3_wide[w]),
      .pred   (s3_pred[w]),
      .result (predicate_true[w])
    );
  end

  // ---------------------------------------------------------------- wake candidates
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      candidate[w] = (s3_kind.lookup & s3_tag_hit[w] & s3_touched[w]
                      & (s3_kind.atomic | ~s3_full[w] | s3_lost[w] | predicate_true[w]))
                   | (s3_kind.remove & s3_match[w])
                   | s3_kind.flush
                   | s3_kind.timeout;
    end
  end

  always_comb begin
    reason = REASON_SPURIOUS;
    if (s3_kind.lookup) begin
      reason = REASON_WRITE;
    end
    if (s3_kind.remove) begin
      reason = REASON_REMOVED;
    end
    if (s3_kind.timeout) begin
      reason = REASON_TIMEOUT;
    end
  end

  // ================================================================ stage 4 (F + 4)

  // ---------------------------------------------------------------- stage 4 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_candidate <= '0;
      s4_park_full <= 1'b0;
    end else begin
      s4_candidate <= candidate;
      s4_park_full <= s3_kind.park_full;
    end
  end

  always_ff @(posedge clk) begin
    s4_mask        <= s3_mask & s3_keep;
    s4_set         <= s3_set;
    s4_reason      <= reason;
    s4_record_warp <= s3_record_warp;
    s4_park_warp   <= s3_park_warp;
  end

  // ---------------------------------------------------------------- wake decision
  assign wake_ways = s4_candidate & s4_mask;

  always_comb begin
    lane_valid  = '0;
    lane_warp   = '0;
    lane_reason = '0;
    for (int w = 0; w < WAYS; w++) begin
      lane_valid[w]                       = wake_ways[w];
      lane_warp[WARP_W*w +: WARP_W]       = s4_record_warp[w];
      lane_reason[REASON_W*w +: REASON_W] = s4_reason;
    end
    if (s4_park_full) begin
      lane_valid[0]         = 1'b1;
      lane_warp[WARP_W-1:0] = s4_park_warp;
    end
  end

  // ---------------------------------------------------------------- wake output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_valid_q <= '0;
    end else begin
      wake_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_warp_q   <= lane_warp;
    wake_reason_q <= lane_reason;
  end

  assign wake_valid  = wake_valid_q;
  assign wake_warp   = wake_warp_q;
  assign wake_reason = wake_reason_q;

endmodule
