// ============================================================================
// wam_router_tb.sv: self-checking testbench of the router partition
// ============================================================================

`timescale 1ns / 1ps

module wam_router_tb;

  import wam_pkg::*;
  import wam_router_model_pkg::*;
  import wam_router_bank_pkg::*;

  // ---------------------------------------------------------------- stimulus constants
  localparam int WARP_IDLE      = 0;
  localparam int WARP_PARKED    = 1;

  localparam int CREDIT_PROMPT  = 0;
  localparam int CREDIT_HOLD    = 1;
  localparam int CREDIT_TRICKLE = 2;
  localparam int CREDIT_FLOOD   = 3;
  localparam int CREDIT_BURST   = 4;

  localparam int RESET_CYCLES   = 12;
  localparam int VALID_QUIET    = 2;
  localparam int QUIET_AFTER    = 5;
  localparam int DRAIN_CYCLES   = 150;
  localparam int CYCLE_LIMIT    = 60000;
  localparam int MARCH_STEPS    = 2560;
  localparam int HOT_SLOTS      = 12;
  localparam int LOAD_LEAD      = 40;
  localparam int DRAIN_BOUND    = 2 * SETS + 40;

  typedef struct {
    logic        atomic;
    logic [17:0] sector;
    logic [31:0] mask;
  } snoop_plan_t;

  typedef struct {
    logic [3:0]  op;
    logic [43:0] sector;
    logic [31:0] mask;
  } tap_plan_t;

  // ---------------------------------------------------------------- clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------- router ports
  logic                     rst_sync_n;
  logic                     scan_en;
  logic [ROUTER_CHAINS-1:0] scan_in;
  logic [ROUTER_CHAINS-1:0] scan_out;

  logic         snp_valid    [SMS];
  logic         snp_atomic   [SMS];
  logic [17:0]  snp_sector   [SMS];
  logic [31:0]  snp_mask     [SMS];
  logic [255:0] snp_data     [SMS];
  logic         park_valid   [SMS];
  logic         park_ready   [SMS];
  logic [1:0]   park_op      [SMS];
  logic [5:0]   park_warp    [SMS];
  logic         park_space   [SMS];
  logic         park_width   [SMS];
  logic [3:0]   park_pred    [SMS];
  logic [46:0]  park_addr    [SMS];
  logic [63:0]  park_value   [SMS];
  logic [4:0]   park_timeout [SMS];
  logic [3:0]   wake_valid   [SMS];
  logic [23:0]  wake_warp    [SMS];
  logic [7:0]   wake_reason  [SMS];
  logic [3:0]   wake_credit  [SMS];

  logic         tap_valid;
  logic [3:0]   tap_op;
  logic [43:0]  tap_sector;
  logic [31:0]  tap_mask;
  logic [255:0] tap_data;

  logic         feed_valid       [BANKS];
  logic [2:0]   feed_op          [BANKS];
  logic [5:0]   feed_set         [BANKS];
  logic [22:0]  feed_tag         [BANKS];
  logic [31:0]  feed_mask        [BANKS];
  logic [255:0] feed_data        [BANKS];
  logic [3:0]   bank_wake_valid  [BANKS];
  logic [31:0]  bank_wake_warp   [BANKS];
  logic [7:0]   bank_wake_reason [BANKS];
  logic [63:0]  occupancy        [BANKS];
  logic         service_req      [BANKS];

  logic         bist_hold;
  logic         bist_drained;
  logic         bist_mode;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp;
  logic         bist_exp;
  logic         bist_fail_clr;
  logic         bist_exit;
  logic         bist_fail;

  logic [3:0]   stat_lookups;
  logic [2:0]   stat_drops;
  logic [2:0]   stat_overflows;
  logic         stat_park_err;
  logic         stat_op_err;
  logic [7:0]   stat_err_warp;

  wam_router dut (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .sm0_snp_valid     (snp_valid[0]),
    .sm0_snp_atomic    (snp_atomic[0]),
    .sm0_snp_sector    (snp_sector[0]),
    .sm0_snp_mask      (snp_mask[0]),
    .sm0_snp_data      (snp_data[0]),
    .sm0_park_valid    (park_valid[0]),
    .sm0_park_ready    (park_ready[0]),
    .sm0_park_op       (park_op[0]),
    .sm0_park_warp     (park_warp[0]),
    .sm0_park_space    (park_space[0]),
    .sm0_park_width    (park_width[0]),
    .sm0_park_pred     (park_pred[0]),
    .sm0_park_addr     (park_addr[0]),
    .sm0_park_value    (park_value[0]),
    .sm0_park_timeout  (park_timeout[0]),
    .sm0_wake_valid    (wake_valid[0]),
    .sm0_wake_warp     (wake_warp[0]),
    .sm0_wake_reason   (wake_reason[0]),
    .sm0_wake_credit   (wake_credit[0]),
    .sm1_snp_valid     (snp_valid[1]),
    .sm1_snp_atomic    (snp_atomic[1]),
    .sm1_snp_sector    (snp_sector[1]),
    .sm1_snp_mask      (snp_mask[1]),
    .sm1_snp_data      (snp_data[1]),
    .sm1_park_valid    (park_valid[1]),
    .sm1_park_ready    (park_ready[1]),
    .sm1_park_op       (park_op[1]),
    .sm1_park_warp     (park_warp[1]),
    .sm1_park_space    (park_space[1]),
    .sm1_park_width    (park_width[1]),
    .sm1_park_pred     (park_pred[1]),
    .sm1_park_addr     (park_addr[1]),
    .sm1_park_value    (park_value[1]),
    .sm1_park_timeout  (park_timeout[1]),
    .sm1_wake_valid    (wake_valid[1]),
    .sm1_wake_warp     (wake_warp[1]),
    .sm1_wake_reason   (wake_reason[1]),
    .sm1_wake_credit   (wake_credit[1]),
    .sm2_snp_valid     (snp_valid[2]),
    .sm2_snp_atomic    (snp_atomic[2]),
    .sm2_snp_sector    (snp_sector[2]),
    .sm2_snp_mask      (snp_mask[2]),
    .sm2_snp_data      (snp_data[2]),
    .sm2_park_valid    (park_valid[2]),
    .sm2_park_ready    (park_ready[2]),
    .sm2_park_op       (park_op[2]),
    .sm2_park_warp     (park_warp[2]),
    .sm2_park_space    (park_space[2]),
    .sm2_park_width    (park_width[2]),
    .sm2_park_pred     (park_pred[2]),
    .sm2_park_addr     (park_addr[2]),
    .sm2_park_value    (park_value[2]),
    .sm2_park_timeout  (park_timeout[2]),
    .sm2_wake_valid    (wake_valid[2]),
    .sm2_wake_warp     (wake_warp[2]),
    .sm2_wake_reason   (wake_reason[2]),
    .sm2_wake_credit   (wake_credit[2]),
    .sm3_snp_valid     (snp_valid[3]),
    .sm3_snp_atomic    (snp_atomic[3]),
    .sm3_snp_sector    (snp_sector[3]),
    .sm3_snp_mask      (snp_mask[3]),
    .sm3_snp_data      (snp_data[3]),
    .sm3_park_valid    (park_valid[3]),
    .sm3_park_ready    (park_ready[3]),
    .sm3_park_op       (park_op[3]),
    .sm3_park_warp     (park_warp[3]),
    .sm3_park_space    (park_space[3]),
    .sm3_park_width    (park_width[3]),
    .sm3_park_pred     (park_pred[3]),
    .sm3_park_addr     (park_addr[3]),
    .sm3_park_value    (park_value[3]),
    .sm3_park_timeout  (park_timeout[3]),
    .sm3_wake_valid    (wake_valid[3]),
    .sm3_wake_warp     (wake_warp[3]),
    .sm3_wake_reason   (wake_reason[3]),
    .sm3_wake_credit   (wake_credit[3]),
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
    .bank0_wake_valid  (bank_wake_valid[0]),
    .bank0_wake_warp   (bank_wake_warp[0]),
    .bank0_wake_reason (bank_wake_reason[0]),
    .bank0_occupancy   (occupancy[0]),
    .bank0_service_req (service_req[0]),
    .bank1_feed_valid  (feed_valid[1]),
    .bank1_feed_op     (feed_op[1]),
    .bank1_feed_set    (feed_set[1]),
    .bank1_feed_tag    (feed_tag[1]),
    .bank1_feed_mask   (feed_mask[1]),
    .bank1_feed_data   (feed_data[1]),
    .bank1_wake_valid  (bank_wake_valid[1]),
    .bank1_wake_warp   (bank_wake_warp[1]),
    .bank1_wake_reason (bank_wake_reason[1]),
    .bank1_occupancy   (occupancy[1]),
    .bank1_service_req (service_req[1]),
    .bank2_feed_valid  (feed_valid[2]),
    .bank2_feed_op     (feed_op[2]),
    .bank2_feed_set    (feed_set[2]),
    .bank2_feed_tag    (feed_tag[2]),
    .bank2_feed_mask   (feed_mask[2]),
    .bank2_feed_data   (feed_data[2]),
    .bank2_wake_valid  (bank_wake_valid[2]),
    .bank2_wake_warp   (bank_wake_warp[2]),
    .bank2_wake_reason (bank_wake_reason[2]),
    .bank2_occupancy   (occupancy[2]),
    .bank2_service_req (service_req[2]),
    .bank3_feed_valid  (feed_valid[3]),
    .bank3_feed_op     (feed_op[3]),
    .bank3_feed_set    (feed_set[3]),
    .bank3_feed_tag    (feed_tag[3]),
    .bank3_feed_mask   (feed_mask[3]),
    .bank3_feed_data   (feed_data[3]),
    .bank3_wake_valid  (bank_wake_valid[3]),
    .bank3_wake_warp   (bank_wake_warp[3]),
    .bank3_wake_reason (bank_wake_reason[3]),
    .bank3_occupancy   (occupancy[3]),
    .bank3_service_req (service_req[3]),
    .bist_hold         (bist_hold),
    .bist_drained      (bist_drained),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_cmp          (bist_cmp),
    .bist_exp          (bist_exp),
    .bist_fail_clr     (bist_fail_clr),
    .bist_exit         (bist_exit),
    .bist_fail         (bist_fail),
    .stat_lookups      (stat_lookups),
    .stat_drops        (stat_drops),
    .stat_overflows    (stat_overflows),
    .stat_park_err     (stat_park_err),
    .stat_op_err       (stat_op_err),
    .stat_err_warp     (stat_err_warp)
  );

  // ---------------------------------------------------------------- bench state
  router_checker scoreboard;
  random_source  random;
  bank_responder banks [BANKS];
  string         test;
  int            seed;
  int            cycle;
  bit            judging;
  int            reset_age;
  int            release_cycle;
  bit            reset_request;
  event          stepped;

  // SM models
  int            warp_state   [SMS][64];
  logic          warp_space   [SMS][64];
  logic [46:0]   warp_addr    [SMS][64];
  request_t      plan         [SMS][$];
  bit            presenting   [SMS];
  request_t      current      [SMS];
  int            owed         [SMS];
  int            credit_mode  [SMS];
  int            received     [SMS];
  snoop_plan_t   snoop_plan   [SMS][$];
  tap_plan_t     tap_plan     [$];
  int            unsafe_until [BANKS][SETS];
  int            hot_slot     [HOT_SLOTS];

  // random stimulus
  bit            random_on;
  int            snoop_rate;
  int            tap_rate;
  int            request_rate;
  int            hit_rate;
  int            expire_rate;
  int            focus_bank;
  bit            load_on;
  int            held_overflows;
  int            free_overflows;
  int            free_flushes;

  // BIST controls
  bit            hold_request;
  bit            mode_request;
  bit            exit_request;
  bit            clear_request;
  bit            march_on;
  int            march_step;
  int            fault_macro;
  int            fault_value;
  int            fault_read_cycle;
  bit            fail_expected;

  // outputs sampled in this cycle
  router_outputs_t held;

  // ---------------------------------------------------------------- watchdog
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", CYCLE_LIMIT);
    $finish;
  end

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  always @(negedge clk) begin
    step();
    -> stepped;
  end

  function automatic void step();
    router_outputs_t out;
    router_inputs_t  in;

    sample(out);
    held = out;
    apply_reset();
    check_quiet(out);
    if (judging) begin
      scoreboard.observe(cycle, out);
      receive_wakes(out);
      count_load(out);
      if (!fail_expected && bist_fail !== 1'b0) begin
        scoreboard.fail($sformatf("cycle %0d: bist_fail high without a planted fault", cycle));
        fail_expected = 1'b1;
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      banks[b].outputs(cycle, in.bank_wake_valid[b], in.bank_wake_warp[b], in.bank_wake_reason[b],
                       in.occupancy[b], in.service_req[b]);
      bank_wake_valid[b]  = in.bank_wake_valid[b];
      bank_wake_warp[b]   = in.bank_wake_warp[b];
      bank_wake_reason[b] = in.bank_wake_reason[b];
      occupancy[b]        = in.occupancy[b];
      service_req[b]      = in.service_req[b];
      if (judging) begin
        banks[b].consume(cycle, out.feed[b]);
        if (random_on && random.below(1000) < expire_rate && (focus_bank < 0 || focus_bank == b)) begin
          banks[b].expire_random();
        end
      end
    end

    for (int k = 0; k < SMS; k++) begin
      present_request(k, out.ready[k], in.park_valid[k], in.accepted[k]);
      make_snoop(k);
      in.credit[k] = return_credits(k);
      wake_credit[k] = in.credit[k];
    end
    make_tap();
    drive_bist();
    in.hold = bist_hold;
    in.mode = bist_mode;

    if (judging) begin
      scoreboard.drive(cycle, in);
    end
    cycle++;
  endfunction

  function automatic void count_load(router_outputs_t out);
    if (hold_request) begin
      held_overflows += int'(out.overflows);
    end else begin
      free_overflows += int'(out.overflows);
      for (int b = 0; b < BANKS; b++) begin
        free_flushes += int'(out.feed[b].valid && out.feed[b].op == FEED_FLUSH);
      end
    end
  endfunction

  // Every output comes from a register, so nothing may move between edges.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    check_stable();
  end

  function automatic void check_stable();
    router_outputs_t now;
    bit              moved;
    if (!judging) begin
      return;
    end
    sample(now);
    moved = now.drained !== held.drained || now.fail !== held.fail || now.lookups !== held.lookups
            || now.drops !== held.drops || now.overflows !== held.overflows || now.park_err !== held.park_err
            || now.op_err !== held.op_err || now.err_warp !== held.err_warp;
    for (int b = 0; b < BANKS; b++) begin
      moved |= now.feed[b] !== held.feed[b];
    end
    for (int k = 0; k < SMS; k++) begin
      moved |= now.wake_valid[k] !== held.wake_valid[k] || now.wake_warp[k] !== held.wake_warp[k]
               || now.wake_reason[k] !== held.wake_reason[k] || now.ready[k] !== held.ready[k];
    end
    if (moved) begin
      scoreboard.fail($sformatf("cycle %0d: an output changed between clock edges", cycle - 1));
    end
  endfunction

  function automatic void sample(output router_outputs_t out);
    for (int b = 0; b < BANKS; b++) begin
      out.feed[b].valid = feed_valid[b];
      out.feed[b].op    = feed_op[b];
      out.feed[b].set   = feed_set[b];
      out.feed[b].tag   = feed_tag[b];
      out.feed[b].mask  = feed_mask[b];
      out.feed[b].data  = feed_data[b];
    end
    for (int k = 0; k < SMS; k++) begin
      out.wake_valid[k]  = wake_valid[k];
      out.wake_warp[k]   = wake_warp[k];
      out.wake_reason[k] = wake_reason[k];
      out.ready[k]       = park_ready[k];
    end
    out.drained   = bist_drained;
    out.fail      = bist_fail;
    out.lookups   = stat_lookups;
    out.drops     = stat_drops;
    out.overflows = stat_overflows;
    out.park_err  = stat_park_err;
    out.op_err    = stat_op_err;
    out.err_warp  = stat_err_warp;
  endfunction

  // ---------------------------------------------------------------- reset
  // The segment before a reset is analysed when the reset starts, and a new
  // one begins at the release.
  function automatic void apply_reset();
    if (!reset_request) begin
      if (judging) begin
        scoreboard.analyse(SETTLE);
        judging = 1'b0;
        clear_models();
      end
      if (rst_sync_n) begin
        reset_age = 0;
      end
      rst_sync_n = 1'b0;
      reset_age++;
    end else if (!rst_sync_n) begin
      rst_sync_n    = 1'b1;
      judging       = 1'b1;
      release_cycle = cycle;
      scoreboard.restart(cycle);
    end
  endfunction

  // Valid bits and ready must be clear once the registered reset has acted,
  // in the second cycle after rst_sync_n falls; counts get a few more cycles.
  function automatic void check_quiet(router_outputs_t out);
    bit quiet;
    if (!((!rst_sync_n && reset_age > VALID_QUIET) || (rst_sync_n && cycle - release_cycle < 2))) begin
      return;
    end
    quiet = 1'b1;
    if (rst_sync_n || reset_age > QUIET_AFTER) begin
      quiet = stat_lookups === '0 && stat_drops === '0 && stat_overflows === '0 && stat_park_err === 1'b0
              && stat_op_err === 1'b0 && bist_fail === 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      quiet &= feed_valid[b] === 1'b0;
    end
    for (int k = 0; k < SMS; k++) begin
      quiet &= wake_valid[k] === '0 && park_ready[k] === 1'b0;
    end
    if (!quiet) begin
      scoreboard.fail($sformatf("cycle %0d: outputs not quiet during reset (feeds %b%b%b%b, wakes %h %h %h %h, ready %b%b%b%b, stats %h %h %h %b %b)",
                             cycle, feed_valid[3], feed_valid[2], feed_valid[1], feed_valid[0], wake_valid[3],
                             wake_valid[2], wake_valid[1], wake_valid[0], park_ready[3], park_ready[2],
                             park_ready[1], park_ready[0], stat_lookups, stat_drops, stat_overflows,
                             stat_park_err, stat_op_err));
    end
  endfunction

  function automatic void clear_models();
    for (int k = 0; k < SMS; k++) begin
      for (int w = 0; w < 64; w++) begin
        warp_state[k][w] = WARP_IDLE;
      end
      plan[k].delete();
      snoop_plan[k].delete();
      presenting[k] = 1'b0;
      owed[k]       = 0;
    end
    tap_plan.delete();
    for (int b = 0; b < BANKS; b++) begin
      banks[b].clear(cycle, 1'b1);
      for (int s = 0; s < SETS; s++) begin
        unsafe_until[b][s] = -100;
      end
    end
  endfunction

  // ==========================================================================
  // SM models
  // ==========================================================================

  function automatic void receive_wakes(router_outputs_t out);
    for (int k = 0; k < SMS; k++) begin
      for (int lane = 0; lane < WAKE_LANES; lane++) begin
        if (out.wake_valid[k][lane]) begin
          warp_state[k][int'(out.wake_warp[k][6*lane +: 6])] = WARP_IDLE;
          owed[k]++;
          received[k]++;
        end
      end
    end
  endfunction

  function automatic logic [3:0] return_credits(int k);
    int         count;
    logic [3:0] bits;
    count = 0;
    if (judging) begin
      case (credit_mode[k])
        CREDIT_PROMPT:  count = (owed[k] > 0 && random.chance(70)) ? 1 + random.below(minimum(4, owed[k])) : 0;
        CREDIT_TRICKLE: count = minimum(1, owed[k]);
        CREDIT_BURST:   count = minimum(4, owed[k]);
        CREDIT_FLOOD:   count = 4;
        default:        count = 0;
      endcase
    end
    if (credit_mode[k] != CREDIT_FLOOD) begin
      owed[k] -= count;
    end
    bits = '0;
    while (ones(bits) < count) begin
      bits[random.below(4)] = 1'b1;
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------- park port
  // valid is decided before ready is looked at, and a request stays on the
  // port until it is taken.
  function automatic void present_request(int k, logic ready, output logic valid, output logic accepted);
    request_t junk;
    if (judging && !presenting[k]) begin
      if (plan[k].size() > 0) begin
        current[k]    = plan[k].pop_front();
        presenting[k] = 1'b1;
      end else if (random_on && random.chance(request_rate)) begin
        presenting[k] = random_request(k, current[k]);
      end
    end
    valid    = judging && presenting[k];
    accepted = valid && ready === 1'b1;
    junk     = random_park(k, random.below(64));
    junk.op  = 2'(random.below(4));
    drive_request(k, valid ? current[k] : junk, valid);
    if (accepted) begin
      current[k].cycle = cycle;
      current[k].port  = k;
      scoreboard.note_request(current[k]);
      apply_request(k, current[k]);
      presenting[k] = 1'b0;
    end
  endfunction

  function automatic void drive_request(int k, request_t request, logic valid);
    park_valid[k]   = valid;
    park_op[k]      = request.op;
    park_warp[k]    = request.warp;
    park_space[k]   = request.space;
    park_width[k]   = request.width;
    park_pred[k]    = request.pred;
    park_addr[k]    = request.addr;
    park_value[k]   = request.value;
    park_timeout[k] = request.timeout;
  endfunction

  function automatic void apply_request(int k, request_t request);
    if (request.op == PARK_OP_PARK) begin
      logic [43:0] sector;
      int          b;
      int          s;
      if (warp_state[k][request.warp] == WARP_IDLE) begin
        warp_state[k][request.warp] = WARP_PARKED;
        warp_space[k][request.warp] = request.space;
        warp_addr[k][request.warp]  = request.addr;
      end
      sector = park_sector(request.space, request.addr);
      b = sector_bank(sector);
      s = int'(sector_set(sector));
      unsafe_until[b][s] = maximum(unsafe_until[b][s], cycle + 13);
    end
  endfunction

  function automatic request_t blank_request();
    request_t request;
    request.cycle      = 0;
    request.port       = 0;
    request.op         = PARK_OP_PARK;
    request.warp       = '0;
    request.space      = 1'b0;
    request.width      = 1'b0;
    request.pred       = '0;
    request.addr       = '0;
    request.value      = '0;
    request.timeout    = '0;
    request.outcome    = OUTCOME_OPEN;
    request.feed_cycle = -1;
    return request;
  endfunction

  function automatic logic [43:0] sector_of(int bank, int set, logic [35:0] upper);
    return {upper, 6'(set), 2'(bank)};
  endfunction

  function automatic request_t make_park(int warp, logic space, logic [43:0] sector, int word, logic width,
                                         int pred, logic [63:0] value, int timeout);
    request_t request;
    request         = blank_request();
    request.op      = PARK_OP_PARK;
    request.warp    = 6'(warp);
    request.space   = space;
    request.width   = width;
    request.pred    = 4'(pred);
    request.value   = value;
    request.timeout = 5'(timeout);
    if (space) begin
      request.addr = {26'(random.next()), sector[17:0], 3'(word)};
    end else begin
      request.addr = {sector, 3'(word)};
    end
    return request;
  endfunction

  function automatic request_t make_other(int warp, int op);
    request_t request;
    request      = random_park(0, warp);
    request.op   = 2'(op);
    request.warp = 6'(warp);
    return request;
  endfunction

  function automatic request_t random_park(int k, int warp);
    int          bank;
    int          set;
    logic        space;
    logic [35:0] upper;
    space = random.chance(50);
    if (random.chance(35)) begin
      int pick;
      pick = hot_slot[random.below(HOT_SLOTS)];
      bank = pick / SETS;
      set  = pick % SETS;
    end else begin
      bank = random.below(BANKS);
      set  = random.below(SETS);
    end
    if (focus_bank >= 0) begin
      bank = focus_bank;
    end
    upper = space ? 36'(random.below(4)) : {32'h0A5C_0000 | 32'(random.below(4)), 4'h3};
    return make_park(warp, space, sector_of(bank, set, upper), random.below(8), random.chance(30),
                     random.below(16), random.next(), random.below(32));
  endfunction

  function automatic int pick_warp(int k, int state);
    int start;
    for (int tries = 0; tries < 6; tries++) begin
      int w;
      w = random.below(64);
      if (warp_state[k][w] == state) begin
        return w;
      end
    end
    start = random.below(64);
    for (int i = 0; i < 64; i++) begin
      if (warp_state[k][(start + i) % 64] == state) begin
        return (start + i) % 64;
      end
    end
    return -1;
  endfunction

  function automatic bit random_request(int k, output request_t request);
    int choice;
    int w;
    choice  = random.below(100);
    request = blank_request();
    if (choice < 62) begin
      w = pick_warp(k, WARP_IDLE);
      if (w < 0) begin
        return 1'b0;
      end
      request = random_park(k, w);
    end else if (choice < 84) begin
      w = pick_warp(k, WARP_PARKED);
      if (w < 0) begin
        return 1'b0;
      end
      request = make_other(w, PARK_OP_REMOVE);
    end else if (choice < 92) begin
      w = pick_warp(k, WARP_IDLE);
      if (w < 0) begin
        return 1'b0;
      end
      request = make_other(w, PARK_OP_REMOVE);
    end else if (choice < 97) begin
      w = pick_warp(k, WARP_PARKED);
      if (w < 0) begin
        return 1'b0;
      end
      request = random_park(k, w);
    end else begin
      request = make_other(random.below(64), 2 + random.below(2));
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- events
  // Random events go only to sets whose filter outcome is fixed: a set with a
  // placed way, or one shown empty long enough with no park near.
  function automatic int set_status(int bank, int set);
    if (banks[bank].valid_ways(set) > 0) begin
      return SET_OCCUPIED;
    end
    if (cycle <= unsafe_until[bank][set]) begin
      return SET_UNSAFE;
    end
    return banks[bank].state(set, cycle);
  endfunction

  function automatic logic [31:0] random_mask();
    case (random.below(5))
      0:       return '1;
      1:       return 32'h1 << random.below(32);
      default: return 32'(random.next());
    endcase
  endfunction

  function automatic logic [255:0] event_data();
    logic [255:0] data;
    data        = random.wide();
    data[31:0]  = 32'(scoreboard.next_serial());
    return data;
  endfunction

  function automatic bit random_sector(int k, output logic [43:0] sector);
    int choice;
    int bank;
    int set;
    choice = random.below(100);
    bank   = (focus_bank >= 0) ? focus_bank : random.below(BANKS);
    set    = random.below(SETS);
    sector = {36'(random.next()), 6'(set), 2'(bank)};
    if (choice < hit_rate / 3 && k < SMS) begin
      int w;
      w = pick_warp(k, WARP_PARKED);
      if (w >= 0 && warp_space[k][w]) begin
        sector = {26'd0, warp_addr[k][w][20:3]};
      end
    end else if (choice < hit_rate / 3 && k == TAP_SOURCE) begin
      int sm;
      int w;
      sm = random.below(SMS);
      w  = pick_warp(sm, WARP_PARKED);
      if (w >= 0 && !warp_space[sm][w]) begin
        sector = warp_addr[sm][w][46:3];
      end
    end else if (choice < hit_rate) begin
      for (int tries = 0; tries < 8; tries++) begin
        bank = (focus_bank >= 0) ? focus_bank : random.below(BANKS);
        set  = random.below(SETS);
        if (banks[bank].valid_ways(set) > 0) begin
          sector = {36'(random.next()), 6'(set), 2'(bank)};
          break;
        end
      end
    end
    return set_status(sector_bank(sector), int'(sector_set(sector))) != SET_UNSAFE;
  endfunction

  // Full load: every source writes in every cycle, source s to bank
  // (cycle + s) mod 4, so each bank gets five events in four cycles. Each
  // write goes to a set that shows occupied, with a tag that no waiter of the
  // set holds, so it is looked up and wakes nobody.
  function automatic bit load_sector(int source, output logic [43:0] sector);
    int          bank;
    logic [22:0] tag;
    bank = (cycle + source) % BANKS;
    for (int tries = 0; tries < 24; tries++) begin
      int  set;
      bit  clash;
      set    = random.below(SETS);
      sector = {36'(random.next()), 6'(set), 2'(bank)};
      if (banks[bank].valid_ways(set) == 0 && !banks[bank].stale[set]) begin
        continue;
      end
      tag   = (source == TAP_SOURCE) ? global_tag(sector) : shared_tag(2'(source), sector[17:0]);
      clash = 1'b0;
      for (int w = 0; w < MAX_WAYS; w++) begin
        clash |= banks[bank].way[set][w].valid && banks[bank].way[set][w].tag == tag;
      end
      if (!clash) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void make_snoop(int k);
    snoop_plan_t  item;
    logic         valid;
    logic [43:0]  sector;
    logic [255:0] data;
    valid = 1'b0;
    if (judging && snoop_plan[k].size() > 0) begin
      item  = snoop_plan[k].pop_front();
      valid = 1'b1;
    end else if (judging && random_on && random.chance(snoop_rate) && random_sector(k, sector)) begin
      item.atomic = random.chance(20);
      item.sector = sector[17:0];
      item.mask   = random_mask();
      valid       = 1'b1;
    end else if (judging && load_on && load_sector(k, sector)) begin
      item.atomic = random.chance(20);
      item.sector = sector[17:0];
      item.mask   = random_mask();
      valid       = 1'b1;
    end
    data = event_data();
    snp_valid[k] = valid;
    if (valid) begin
      snp_atomic[k] = item.atomic;
      snp_sector[k] = item.sector;
      snp_mask[k]   = item.mask;
      snp_data[k]   = data;
      scoreboard.note_snoop(cycle, k, item.atomic, item.sector, item.mask, data);
    end else begin
      snp_atomic[k] = random.chance(50);
      snp_sector[k] = 18'(random.next());
      snp_mask[k]   = 32'(random.next());
      snp_data[k]   = random.wide();
    end
  endfunction

  function automatic void make_tap();
    tap_plan_t    item;
    logic         valid;
    logic [43:0]  sector;
    logic [255:0] data;
    valid = 1'b0;
    if (judging && tap_plan.size() > 0) begin
      item  = tap_plan.pop_front();
      valid = 1'b1;
    end else if (judging && random_on && random.chance(tap_rate) && random_sector(TAP_SOURCE, sector)) begin
      item.op     = random.chance(70) ? L2_OP_STORE : 4'(1 + random.below(15));
      item.sector = sector;
      item.mask   = random_mask();
      valid       = 1'b1;
    end else if (judging && load_on && load_sector(TAP_SOURCE, sector)) begin
      item.op     = random.chance(70) ? L2_OP_STORE : 4'(1 + random.below(15));
      item.sector = sector;
      item.mask   = random_mask();
      valid       = 1'b1;
    end
    data = event_data();
    tap_valid = valid;
    if (valid) begin
      tap_op     = item.op;
      tap_sector = item.sector;
      tap_mask   = item.mask;
      tap_data   = data;
      scoreboard.note_tap(cycle, item.op, item.sector, item.mask, data);
    end else begin
      tap_op     = 4'(random.next());
      tap_sector = 44'(random.next());
      tap_mask   = 32'(random.next());
      tap_data   = random.wide();
    end
  endfunction

  // ---------------------------------------------------------------- BIST bus
  // March C- on the directory, one access a cycle: up w0; up r0 w1; up r1 w0;
  // down r0 w1; down r1 w0; down r0.
  function automatic void drive_bist();
    bist_hold     = hold_request;
    bist_mode     = mode_request;
    bist_exit     = exit_request;
    bist_fail_clr = clear_request;
    if (exit_request) begin
      for (int b = 0; b < BANKS; b++) begin
        banks[b].clear(cycle, 1'b0);
      end
    end
    exit_request  = 1'b0;
    clear_request = 1'b0;
    bist_ce    = 1'b0;
    bist_we    = 1'b0;
    bist_addr  = 8'(random.next());
    bist_wdata = 1'b0;
    bist_cmp   = 1'b0;
    bist_exp   = 1'b0;
    if (march_on) begin
      int  element;
      int  address;
      bit  read;
      bit  value;
      if (march_step < 256) begin
        element = 0;
        address = march_step;
        read    = 1'b0;
        value   = 1'b0;
      end else if (march_step < 2304) begin
        int offset;
        element = 1 + (march_step - 256) / 512;
        offset  = (march_step - 256) % 512;
        address = (element <= 2) ? offset / 2 : 255 - offset / 2;
        read    = (offset % 2) == 0;
        value   = read ? (element % 2 == 0) : (element % 2 == 1);
      end else begin
        element = 5;
        address = 255 - (march_step - 2304);
        read    = 1'b1;
        value   = 1'b0;
      end
      bist_ce    = 1'b1;
      bist_we    = !read;
      bist_addr  = 8'(address);
      bist_wdata = value;
      bist_cmp   = read;
      bist_exp   = value;
      if (read && fault_macro == DIR_MACRO && value != fault_value[0] && fault_read_cycle < 0) begin
        fault_read_cycle = cycle;
      end
      march_step++;
      if (march_step == MARCH_STEPS) begin
        march_on = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  function automatic void expect_that(bit condition, string message);
    if (!condition) begin
      scoreboard.fail($sformatf("cycle %0d: %s", cycle, message));
    end
  endfunction

  function automatic void send_event(int source, logic [43:0] sector, logic [31:0] mask, logic [3:0] op);
    if (source < SMS) begin
      snoop_plan_t item;
      item.atomic = op != L2_OP_STORE;
      item.sector = sector[17:0];
      item.mask   = mask;
      snoop_plan[source].push_back(item);
    end else begin
      tap_plan_t item;
      item.op     = op;
      item.sector = sector;
      item.mask   = mask;
      tap_plan.push_back(item);
    end
  endfunction

  function automatic bit plans_empty();
    bit empty;
    empty = tap_plan.size() == 0;
    for (int k = 0; k < SMS; k++) begin
      empty &= plan[k].size() == 0 && !presenting[k] && snoop_plan[k].size() == 0;
    end
    return empty;
  endfunction

  function automatic bit events_sent();
    bit empty;
    empty = tap_plan.size() == 0;
    for (int k = 0; k < SMS; k++) begin
      empty &= snoop_plan[k].size() == 0;
    end
    return empty;
  endfunction

  function automatic int parked_warps(int k);
    int count;
    count = 0;
    for (int w = 0; w < 64; w++) begin
      count += int'(warp_state[k][w] == WARP_PARKED);
    end
    return count;
  endfunction

  task automatic wait_plans(int limit);
    int waited;
    waited = 0;
    while (!plans_empty() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    expect_that(plans_empty(), "requests still waiting for their park ports");
  endtask

  task automatic set_random(int snoop, int tap, int request, int hit, int expire, int focus);
    snoop_rate   = snoop;
    tap_rate     = tap;
    request_rate = request;
    hit_rate     = hit;
    expire_rate  = expire;
    focus_bank   = focus;
    random_on    = 1'b1;
  endtask

  // drain requests and wakes
  task automatic drain();
    int waited;
    random_on = 1'b0;
    for (int k = 0; k < SMS; k++) begin
      credit_mode[k] = CREDIT_PROMPT;
    end
    wait_plans(400);
    waited = 0;
    while ((scoreboard.waiting_wakes() > 0 || owed[0] + owed[1] + owed[2] + owed[3] > 0) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    expect_that(scoreboard.waiting_wakes() == 0, $sformatf("%0d wakes still wait after the drain",
                                                       scoreboard.waiting_wakes()));
    wait_cycles(DRAIN_CYCLES);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic wait_owed(int k);
    int waited;
    waited = 0;
    while (owed[k] > 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_all_idle(int limit);
    int waited;
    waited = 0;
    while ((parked_warps(0) + parked_warps(1) + parked_warps(2) + parked_warps(3) > 0
            || scoreboard.waiting_wakes() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    expect_that(waited < limit, $sformatf("%0d warps still parked and %0d wakes waiting after %0d cycles",
                                          parked_warps(0) + parked_warps(1) + parked_warps(2) + parked_warps(3),
                                          scoreboard.waiting_wakes(), limit));
  endtask

  task automatic wait_idle(int k, int warp, int limit);
    int waited;
    waited = 0;
    while (warp_state[k][warp] != WARP_IDLE && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------- directed
  task automatic test_directed();
    int          taken;
    int          parked_before [SMS];
    int          pending_warp;
    logic [43:0] sector;

    // one waiter in every bank
    for (int b = 0; b < BANKS; b++) begin
      plan[b].push_back(make_park(0, 1'b0, sector_of(b, 5 + b, 36'h1234), 0, 1'b0, PRED_EQ, 64'd5, 0));
    end
    wait_plans(40);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      expect_that(banks[b].valid_ways(5 + b) == 1, $sformatf("park of SM%0d warp 0 not placed in bank %0d", b, b));
    end

    // The round robin starts at port 0 after a reset, and the four parks
    // above were taken in one cycle, so they reach the feeds in port order.
    for (int b = 1; b < BANKS; b++) begin
      expect_that(banks[b].last_park[5 + b] == banks[b - 1].last_park[4 + b] + 1,
                  $sformatf("first parks after reset: SM%0d on its feed in cycle %0d, SM%0d in cycle %0d", b - 1,
                            banks[b - 1].last_park[4 + b], b, banks[b].last_park[5 + b]));
    end

    // every source to every bank
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_event(s, sector_of(b, 5 + b, 36'h777 + 36'(s)), random_mask(), 4'((s + b) % 2));
        wait_cycles(8);
      end
    end

    // tap op codes
    for (int i = 0; i < 4; i++) begin
      send_event(TAP_SOURCE, sector_of(0, 5, 36'h999), '1, 4'((i * i * 5) % 16));
      wait_cycles(6);
    end

    // events to empty sets
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_event(s, sector_of(b, 40 + b, 36'h31), random_mask(), 4'd0);
        wait_cycles(6);
      end
    end

    // five sources, one bank
    for (int wave = 0; wave < 2; wave++) begin
      for (int s = 0; s < SOURCES; s++) begin
        send_event(s, sector_of(1, 6, 36'h100 + 36'(s)), '1, 4'd0);
      end
      wait_cycles(1);
    end
    wait_cycles(40);

    // streams into one bank
    for (int t = 0; t < 12; t++) begin
      send_event(2, sector_of(2, 7, 36'h200 + 36'(t)), random_mask(), 4'd0);
      send_event(TAP_SOURCE, sector_of(3, 8, 36'h300 + 36'(t)), random_mask(), 4'd0);
    end
    wait_cycles(40);
    for (int t = 0; t < 12; t++) begin
      send_event(TAP_SOURCE, sector_of(0, 5, 36'h400 + 36'(t)), random_mask(), 4'd0);
      send_event(1, sector_of(0, 5, 36'h500 + 36'(t)), random_mask(), 4'd1);
    end
    wait_cycles(40);

    // park fields and removals
    for (int k = 0; k < SMS; k++) begin
      parked_before[k] = parked_warps(k);
      for (int i = 0; i < 6; i++) begin
        plan[k].push_back(make_park(10 + i, 1'(i % 2), sector_of((k + i) % 4, (10 + i + 8 * k) % 64, 36'h0ABC + 36'(i)),
                                    (i + k) % 8, 1'((i / 2) % 2), (k * 6 + i) % 16, random.next(), (7 * i + k) % 32));
      end
    end
    wait_plans(200);
    wait_cycles(30);
    for (int k = 0; k < SMS; k++) begin
      for (int i = 0; i < 6; i++) begin
        plan[k].push_back(make_other(10 + i, PARK_OP_REMOVE));
      end
    end
    wait_plans(200);
    wait_cycles(40);
    for (int k = 0; k < SMS; k++) begin
      expect_that(parked_warps(k) == parked_before[k], $sformatf("SM%0d has %0d warps parked after the removals, %0d before the parks",
                                                              k, parked_warps(k), parked_before[k]));
    end

    // removal of an unparked warp
    plan[1].push_back(make_other(33, PARK_OP_REMOVE));
    wait_cycles(20);

    // park of a parked warp
    plan[2].push_back(make_park(5, 1'b0, sector_of(2, 30, 36'h55), 1, 1'b0, PRED_NE, 64'd1, 3));
    wait_cycles(12);
    plan[2].push_back(make_park(5, 1'b0, sector_of(3, 31, 36'h66), 2, 1'b0, PRED_NE, 64'd1, 3));
    wait_cycles(12);
    expect_that(banks[2].valid_ways(30) == 1 && banks[3].valid_ways(31) == 0,
                "second park of SM2 warp 5 placed");
    plan[2].push_back(make_other(5, PARK_OP_REMOVE));
    wait_cycles(25);
    expect_that(banks[2].valid_ways(30) == 0, "removal of SM2 warp 5 did not free bank 2 set 30");

    // reserved ops
    plan[3].push_back(make_other(7, 2));
    wait_cycles(12);
    plan[0].push_back(make_other(9, 3));
    wait_cycles(12);

    // park of a pending warp
    wait_owed(1);
    credit_mode[1] = CREDIT_HOLD;
    taken = received[1];
    for (int i = 0; i < 10; i++) begin
      plan[1].push_back(make_park(20 + i, 1'b1, sector_of(i % 4, 50, 36'h3), i % 8, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(100);
    wait_cycles(20);
    for (int i = 0; i < 10; i++) begin
      plan[1].push_back(make_other(20 + i, PARK_OP_REMOVE));
    end
    wait_plans(100);
    wait_cycles(30);
    expect_that(received[1] - taken == WAKE_CREDITS,
                $sformatf("SM1 took %0d wakes with its credits held, expected 8", received[1] - taken));
    pending_warp = -1;
    for (int i = 0; i < 10; i++) begin
      if (warp_state[1][20 + i] == WARP_PARKED) begin
        pending_warp = 20 + i;
      end
    end
    if (pending_warp >= 0) begin
      plan[1].push_back(make_park(pending_warp, 1'b1, sector_of(2, 51, 36'h3), 0, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_cycles(15);
    credit_mode[1] = CREDIT_PROMPT;
    wait_cycles(40);
    expect_that(received[1] - taken == 10, $sformatf("SM1 took %0d of 10 wakes", received[1] - taken));

    // four wakes in one cycle
    for (int i = 0; i < 4; i++) begin
      plan[2].push_back(make_park(40 + i, 1'b0, sector_of(1, 20, 36'h9ABC), 2 * i, 1'b0, PRED_EQ, 64'd7, 0));
    end
    wait_plans(100);
    wait_cycles(20);
    expect_that(banks[1].valid_ways(20) == 4, "four parks of SM2 not placed in bank 1 set 20");

    // park on a full set
    plan[3].push_back(make_park(50, 1'b0, sector_of(1, 20, 36'h9ABC), 0, 1'b0, PRED_EQ, 64'd7, 0));
    wait_cycles(30);
    expect_that(warp_state[3][50] == WARP_IDLE, "park of SM3 warp 50 on a full set not woken");

    taken = received[2];
    send_event(TAP_SOURCE, sector_of(1, 20, 36'h9ABC), '1, L2_OP_STORE);
    wait_cycles(30);
    expect_that(received[2] - taken == 4, $sformatf("SM2 took %0d of 4 wakes", received[2] - taken));
  endtask

  // ---------------------------------------------------------------- wake ports
  task automatic test_wakes();
    int taken;

    // sixteen wakes for SM0
    for (int w = 0; w < 16; w++) begin
      plan[0].push_back(make_park(w, 1'b0, sector_of(w % 4, 12, 36'h4321), w / 4, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(200);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      banks[b].expire_set(12);
    end
    wait_cycles(40);
    expect_that(received[0] == 16, $sformatf("SM0 took %0d of 16 wakes", received[0]));

    // credit trickle, lowest first
    wait_owed(0);
    wait_cycles(5);
    credit_mode[0] = CREDIT_HOLD;
    for (int w = 0; w < 16; w++) begin
      plan[0].push_back(make_park(63 - w, 1'b1, sector_of(w % 4, 13, 36'h2), w / 4, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(200);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      banks[b].expire_set(13);
    end
    wait_cycles(30);
    credit_mode[0] = CREDIT_TRICKLE;
    wait_cycles(40);
    credit_mode[0] = CREDIT_PROMPT;

    // lower warps overtake
    wait_owed(2);
    wait_cycles(5);
    credit_mode[2] = CREDIT_HOLD;
    for (int w = 0; w < 12; w++) begin
      plan[2].push_back(make_park(40 + w, 1'b0, sector_of(w % 4, 14 + w / 4, 36'h77), 0, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(200);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 14; s < 17; s++) begin
        banks[b].expire_set(s);
      end
    end
    wait_cycles(20);
    for (int w = 0; w < 4; w++) begin
      plan[2].push_back(make_park(1 + w, 1'b0, sector_of(w, 18, 36'h78), 0, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(100);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      banks[b].expire_set(18);
    end
    wait_cycles(20);
    credit_mode[2] = CREDIT_TRICKLE;
    wait_cycles(30);
    credit_mode[2] = CREDIT_PROMPT;

    // credits beyond eight
    wait_owed(1);
    wait_cycles(10);
    credit_mode[1] = CREDIT_FLOOD;
    wait_cycles(10);
    credit_mode[1] = CREDIT_HOLD;
    wait_cycles(5);
    taken = received[1];
    for (int w = 0; w < 12; w++) begin
      plan[1].push_back(make_park(w, 1'b1, sector_of(w % 4, 20 + w / 4, 36'h5), w % 8, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(200);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 20; s < 23; s++) begin
        banks[b].expire_set(s);
      end
    end
    wait_cycles(40);
    expect_that(received[1] - taken == WAKE_CREDITS,
                $sformatf("SM1 took %0d wakes after returning extra credits, expected 8", received[1] - taken));
    credit_mode[1] = CREDIT_PROMPT;
    wait_cycles(40);

    // lowest first over many pending patterns
    for (int round = 0; round < 20; round++) begin
      int density;
      density = 10 + random.below(85);
      for (int k = 0; k < SMS; k++) begin
        credit_mode[k] = CREDIT_HOLD;
        for (int w = 0; w < 64; w++) begin
          if (warp_state[k][w] == WARP_IDLE && random.chance(density)) begin
            plan[k].push_back(make_park(w, 1'b0, sector_of(random.below(BANKS), 40 + random.below(20), 36'h6A),
                                        random.below(8), 1'b0, PRED_EQ, 64'd0, 0));
          end
        end
      end
      wait_plans(800);
      wait_cycles(12);
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 40; s < 60; s++) begin
          banks[b].expire_set(s);
        end
      end
      wait_cycles(30);
      for (int k = 0; k < SMS; k++) begin
        credit_mode[k] = (round % 2 == 0) ? CREDIT_BURST : CREDIT_PROMPT;
      end
      wait_cycles(40);
    end
    for (int k = 0; k < SMS; k++) begin
      credit_mode[k] = CREDIT_PROMPT;
    end

    // every warp through every bank lane
    // Each warp is woken by a timeout and by a removal from every way of every
    // bank, so each of the 16 lanes carries each warp with both values of both
    // reason bits.
    wait_all_idle(400);
    for (int b = 0; b < BANKS; b++) begin
      for (int turn = 0; turn < MAX_WAYS; turn++) begin
        banks[b].way_turn = turn;
        for (int pass = 0; pass < 2; pass++) begin
          for (int k = 0; k < SMS; k++) begin
            for (int w = 0; w < 64; w++) begin
              plan[k].push_back(make_park(w, 1'b1, sector_of(b, (64 * k + w) / 4, 36'h5A), w % 8, 1'b0, PRED_EQ,
                                          64'd0, 0));
            end
          end
          wait_plans(400);
          wait_cycles(12);
          expect_that(banks[b].occupied_sets() == SETS, $sformatf("lane sweep: bank %0d holds waiters in %0d of 64 sets",
                                                                  b, banks[b].occupied_sets()));
          if (pass == 0) begin
            for (int s = 0; s < SETS; s++) begin
              banks[b].expire_set(s);
            end
          end else begin
            for (int k = 0; k < SMS; k++) begin
              for (int w = 0; w < 64; w++) begin
                plan[k].push_back(make_other(w, PARK_OP_REMOVE));
              end
            end
            wait_plans(400);
          end
          wait_all_idle(300);
        end
      end
      banks[b].way_turn = -1;
    end

    // all SMs under traffic
    for (int k = 0; k < SMS; k++) begin
      for (int w = 0; w < 16; w++) begin
        plan[k].push_back(make_park(48 + w, 1'b0, sector_of(w % 4, 30 + k, 36'h99), w / 4, 1'b0, PRED_EQ, 64'd0, 0));
      end
    end
    wait_plans(400);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SMS; k++) begin
        banks[b].expire_set(30 + k);
      end
    end
    set_random(30, 30, 20, 60, 5, -1);
    wait_cycles(1500);
  endtask

  // ---------------------------------------------------------------- wake storm
  // Every warp parks again after its wake, the banks wake for every reason at
  // once, and the SMs hold and release their credits in turn.
  task automatic test_storm();
    for (int k = 0; k < SMS; k++) begin
      for (int w = 0; w < 64; w++) begin
        plan[k].push_back(random_park(k, w));
      end
    end
    set_random(60, 60, 70, 90, 120, -1);
    for (int phase = 0; phase < 60; phase++) begin
      for (int k = 0; k < SMS; k++) begin
        credit_mode[k] = random.below(3);
      end
      wait_cycles(60 + random.below(60));
    end
  endtask

  // ---------------------------------------------------------------- four SMs in step
  task automatic test_workload();
    int first;
    int lookups;
    int full;
    int window;
    int served [BANKS];

    for (int b = 0; b < BANKS; b++) begin
      banks[b].touch_wakes = 1'b0;
    end

    // a waiter in every set
    for (int k = 0; k < SMS; k++) begin
      for (int w = 0; w < 64; w++) begin
        int place;
        place = k * 64 + w;
        plan[k].push_back(make_park(w, 1'b0, sector_of(place % 4, place / 4, 36'h0F00D), w % 8, 1'b0, PRED_EQ,
                                    64'd0, 0));
      end
    end
    wait_plans(2000);
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      expect_that(banks[b].occupied_sets() == SETS, $sformatf("bank %0d holds waiters in %0d of 64 sets", b,
                                                              banks[b].occupied_sets()));
    end

    // four SMs in step
    window = 1000;
    for (int t = 0; t < window; t++) begin
      for (int k = 0; k < SMS; k++) begin
        send_event(k, {26'd0, 18'(4096 + t + k)}, '1, L2_OP_STORE);
      end
    end
    first = cycle + EVENT_FEED;
    wait_cycles(window + 20);
    lookups = 0;
    full    = 0;
    for (int c = first; c < first + window; c++) begin
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++) begin
        count += int'(scoreboard.lookup_at(b, c));
      end
      lookups += count;
      full    += int'(count == BANKS);
    end
    expect_that(full == window, $sformatf("%0d of %0d workload cycles carry a lookup on every feed", full, window));
    $display("FIGURE lookups_per_100_cycles %0d", lookups * 100 / window);

    // service requests under full load
    for (int b = 0; b < BANKS; b++) begin
      served[b] = banks[b].timeout_ops;
      for (int s = 0; s < 40; s++) begin
        banks[b].expire_set(s);
      end
    end
    for (int t = 0; t < 800; t++) begin
      for (int k = 0; k < SMS; k++) begin
        send_event(k, {26'd0, 18'(8192 + t + k)}, '1, L2_OP_STORE);
      end
    end
    wait_cycles(820);
    for (int b = 0; b < BANKS; b++) begin
      expect_that(banks[b].timeout_ops - served[b] >= 800 / (2 * FREE_PERIOD),
                  $sformatf("bank %0d served %0d timeouts in 800 cycles of full load", b,
                            banks[b].timeout_ops - served[b]));
    end

    // remove every waiter
    for (int k = 0; k < SMS; k++) begin
      for (int w = 0; w < 64; w++) begin
        plan[k].push_back(make_other(w, PARK_OP_REMOVE));
      end
    end
    wait_plans(2000);
    wait_cycles(50);
    for (int b = 0; b < BANKS; b++) begin
      expect_that(banks[b].occupied_sets() == 0, $sformatf("bank %0d still holds waiters in %0d sets", b,
                                                           banks[b].occupied_sets()));
    end
  endtask

  // ---------------------------------------------------------------- random traffic
  task automatic test_random();
    set_random(35, 35, 30, 60, 20, -1);
    wait_cycles(4000);
  endtask

  task automatic test_overload();
    for (int b = 0; b < BANKS; b++) begin
      set_random(90, 90, 45, 95, 150, b);
      wait_cycles(800);
    end
    set_random(70, 70, 30, 80, 30, -1);
    wait_cycles(800);
  endtask

  // ---------------------------------------------------------------- races
  task automatic test_race();
    logic [43:0] sector;

    // occupancy gap before a park
    for (int b = 0; b < BANKS; b++) begin
      banks[b].show_delay_min = 3;
      banks[b].free_delay_max = 1;
    end
    for (int i = 0; i < 24; i++) begin
      int b;
      int s;
      b = i % 4;
      s = 16 + i;
      plan[0].push_back(make_park(i, 1'b0, sector_of(b, s, 36'h0BEEF), 0, 1'b0, PRED_EQ, 64'd0, 0));
      wait_plans(50);
      wait_cycles(12);
      plan[0].push_back(make_other(i, PARK_OP_REMOVE));
      wait_cycles(i % 7 + 1);
      plan[1].push_back(make_park(i, 1'b0, sector_of(b, s, 36'h0BEEF), 1, 1'b0, PRED_EQ, 64'd0, 0));
      for (int t = 0; t < 24; t++) begin
        send_event(2, sector_of(b, s, 36'h0), '1, L2_OP_STORE);
      end
      wait_cycles(30);
      plan[1].push_back(make_other(i, PARK_OP_REMOVE));
      wait_cycles(20);
    end
    for (int b = 0; b < BANKS; b++) begin
      banks[b].show_delay_min = 2;
      banks[b].free_delay_max = 3;
    end

    // removal against a write
    for (int i = 0; i < 14; i++) begin
      sector = sector_of(i % 4, 40 + i, 36'h7);
      plan[3].push_back(make_park(i, 1'b1, sector, 0, 1'b0, PRED_EQ, 64'd0, 0));
      wait_plans(50);
      wait_cycles(12);
      send_event(3, sector, 32'h0000_000F, L2_OP_STORE);
      wait_cycles(i);
      plan[3].push_back(make_other(i, PARK_OP_REMOVE));
      wait_cycles(30);
    end

    // park right after its wake
    for (int i = 0; i < 8; i++) begin
      sector = sector_of(i % 4, 56 + i % 8, 36'h8);
      plan[2].push_back(make_park(20 + i, 1'b1, sector, 1, 1'b0, PRED_EQ, 64'd0, 0));
      wait_plans(50);
      wait_cycles(12);
      send_event(2, sector, 32'h0000_00F0, L2_OP_STORE);
      wait_idle(2, 20 + i, 40);
      plan[2].push_back(make_park(20 + i, 1'b1, sector, 1, 1'b0, PRED_EQ, 64'd0, 0));
      wait_cycles(15);
      plan[2].push_back(make_other(20 + i, PARK_OP_REMOVE));
      wait_cycles(20);
    end

    // park while its wake travels
    for (int i = 0; i < 10; i++) begin
      sector = sector_of(i % 4, 2 + i, 36'h9);
      plan[1].push_back(make_park(30 + i, 1'b1, sector, 2, 1'b0, PRED_EQ, 64'd0, 0));
      wait_plans(50);
      wait_cycles(12);
      send_event(1, sector, 32'h0000_0F00, L2_OP_STORE);
      wait_cycles(4 + i);
      plan[1].push_back(make_park(30 + i, 1'b1, sector, 2, 1'b0, PRED_EQ, 64'd0, 0));
      wait_cycles(20);
      plan[1].push_back(make_other(30 + i, PARK_OP_REMOVE));
      wait_cycles(20);
    end

    // overflow during a flush
    plan[0].push_back(make_park(50, 1'b0, sector_of(2, 33, 36'h1), 0, 1'b0, PRED_EQ, 64'd0, 0));
    plan[3].push_back(make_park(50, 1'b0, sector_of(2, 33, 36'h1), 1, 1'b0, PRED_EQ, 64'd0, 0));
    wait_plans(50);
    wait_cycles(12);
    for (int t = 0; t < 300; t++) begin
      if (set_status(2, 33) == SET_OCCUPIED) begin
        for (int s = 0; s < SOURCES; s++) begin
          send_event(s, sector_of(2, 33, 36'(t)), random_mask(), 4'd0);
        end
      end
      if (warp_state[0][50] == WARP_IDLE && plan[0].size() == 0 && !presenting[0]) begin
        plan[0].push_back(make_park(50, 1'b0, sector_of(2, 33, 36'h1), 0, 1'b0, PRED_EQ, 64'd0, 0));
      end
      wait_cycles(1);
    end
  endtask

  // ---------------------------------------------------------------- BIST
  // Every warp that a bank holds at bist_hold, or that is on its way to one,
  // gets exactly one bank wake before bist_mode, and no other warp gets one.
  function automatic void check_hold_wakes(int hold_cycle, int mode_cycle);
    int expected [WARPS];
    int seen     [WARPS];
    int reasons  [4];
    int total;
    int wrong;
    foreach (expected[w]) begin
      expected[w] = 0;
      seen[w]     = 0;
    end
    foreach (reasons[r]) begin
      reasons[r] = 0;
    end
    foreach (scoreboard.lives[i]) begin
      if (scoreboard.lives[i].feed_cycle >= mode_cycle) begin
        continue;
      end
      if (scoreboard.lives[i].free_cycle >= 0 && scoreboard.lives[i].free_cycle + BANK_WAKE_DELAY < hold_cycle) begin
        continue;
      end
      expected[int'(scoreboard.lives[i].warp)]++;
    end
    foreach (scoreboard.arrivals[i]) begin
      if (scoreboard.arrivals[i].cycle >= hold_cycle && scoreboard.arrivals[i].cycle < mode_cycle) begin
        seen[int'(scoreboard.arrivals[i].warp)]++;
        reasons[scoreboard.arrivals[i].reason]++;
      end
    end
    total = 0;
    wrong = 0;
    foreach (expected[w]) begin
      total += expected[w];
      if (seen[w] != expected[w] && wrong < 8) begin
        expect_that(1'b0, $sformatf("warp %0d has %0d bank wakes between bist_hold (cycle %0d) and bist_mode (cycle %0d), expected %0d",
                                    w, seen[w], hold_cycle, mode_cycle, expected[w]));
      end
      wrong += int'(seen[w] != expected[w]);
    end
    $display("bist_hold: %0d warps held or on their way, %0d wrongly woken; wakes by reason %0d write, %0d timeout, %0d removed, %0d spurious",
             total, wrong, reasons[REASON_WRITE], reasons[REASON_TIMEOUT], reasons[REASON_REMOVED],
             reasons[REASON_SPURIOUS]);
  endfunction

  task automatic test_bist();
    int waited;
    int hold_cycle;
    int drained_cycle;
    int mode_cycle;
    int fail_rise;
    int parked;
    bit planted;
    planted = fault_macro == DIR_MACRO;

    if (planted) begin
      for (int w = 0; w < 24; w++) begin
        plan[w % SMS].push_back(random_park(w % SMS, w));
      end
      set_random(30, 30, 0, 60, 0, -1);
      wait_cycles(300);
    end else begin
      set_random(30, 30, 30, 60, 10, -1);
      wait_cycles(1500);
      credit_mode[3] = CREDIT_HOLD;
      wait_cycles(200);

      // waiters in every bank under full load
      random_on = 1'b0;
      wait_plans(400);
      for (int k = 0; k < SMS; k++) begin
        parked = 0;
        for (int w = 0; w < 64 && parked < 24; w++) begin
          if (warp_state[k][w] == WARP_IDLE) begin
            plan[k].push_back(make_park(w, 1'(w % 2), sector_of(w % 4, (7 * w + 16 * k) % SETS, 36'h1D0 + 36'(k)),
                                        w % 8, 1'b0, PRED_EQ, 64'd0, 0));
            parked++;
          end
        end
      end
      wait_plans(400);
      wait_cycles(12);
      load_on = 1'b1;
      wait_cycles(LOAD_LEAD);
    end

    // hold and flush
    // Under load, every waiter of banks 0 and 2 also expires, so that their
    // flushes share the free cycles with timeouts.
    for (int b = 0; b < BANKS; b++) begin
      banks[b].keep_shown();
      for (int s = 0; s < SETS && load_on && b % 2 == 0; s++) begin
        banks[b].expire_set(s);
      end
    end
    // Each SM parks in the cycle in which bist_hold rises, while ready is
    // still high. The parks reach their banks during the hold, after the
    // flush of set 0, which comes first, so only their own marks wake them.
    for (int k = 0; k < SMS; k++) begin
      int w;
      w = pick_warp(k, WARP_IDLE);
      if (w >= 0 && !presenting[k] && plan[k].size() == 0) begin
        plan[k].push_back(make_park(w, 1'b1, sector_of(k, 0, 36'h3E), 0, 1'b0, PRED_EQ, 64'd0, 0));
      end
    end
    hold_request   = 1'b1;
    hold_cycle     = cycle;
    held_overflows = 0;
    waited = 0;
    drained_cycle = -1;
    while (waited < 2000) begin
      wait_cycles(1);
      waited++;
      if (waited > 8 && bist_drained === 1'b1) begin
        drained_cycle = cycle - 1;
        break;
      end
    end
    expect_that(drained_cycle >= 0, "bist_drained not high after 2000 cycles of bist_hold");
    expect_that(drained_cycle < 0 || drained_cycle - hold_cycle <= DRAIN_BOUND,
                $sformatf("bist_drained %0d cycles after bist_hold, bound %0d", drained_cycle - hold_cycle, DRAIN_BOUND));
    $display("bist_drained %0d cycles after bist_hold, %0d overflows counted, full load %0d", drained_cycle - hold_cycle,
             held_overflows, load_on);
    random_on = 1'b0;
    wait_cycles(6);
    for (int b = 0; b < BANKS; b++) begin
      expect_that(banks[b].occupied_sets() == 0, $sformatf("bank %0d holds waiters in %0d sets at bist_drained", b,
                                                           banks[b].occupied_sets()));
    end

    // Lookups go on after the drain and must not pull bist_drained low.
    if (load_on) begin
      bit fell;
      expect_that(held_overflows > 0, "no overflow counted under full load in bist_hold");
      fell = 1'b0;
      for (int t = 0; t < LOAD_LEAD; t++) begin
        wait_cycles(1);
        fell |= bist_drained !== 1'b1;
      end
      expect_that(drained_cycle < 0 || !fell, "bist_drained fell while lookups went on in bist_hold");
      load_on = 1'b0;
    end

    // directory March C-
    // Snoops go to sets that still show occupied, so that only bist_mode can
    // drop them.
    mode_request = 1'b1;
    mode_cycle   = cycle;
    check_hold_wakes(hold_cycle, mode_cycle);
    wait_cycles(4);
    fault_read_cycle = -1;
    fail_rise        = -1;
    march_step       = 0;
    march_on         = 1'b1;
    while (march_on) begin
      if (!events_sent()) begin
        wait_cycles(1);
      end else begin
        for (int k = 0; k < SMS; k++) begin
          int b;
          int s;
          b = random.below(BANKS);
          s = random.below(SETS);
          for (int tries = 0; tries < 16 && !banks[b].stale[s]; tries++) begin
            s = random.below(SETS);
          end
          send_event(k, sector_of(b, s, 36'(random.next())), random_mask(), 4'(random.below(2)));
        end
        send_event(TAP_SOURCE, sector_of(random.below(BANKS), random.below(SETS), 36'(random.next())), '1, 4'd0);
        wait_cycles(1);
      end
      if (bist_fail === 1'b1 && fail_rise < 0) begin
        fail_rise = cycle - 1;
      end
    end
    wait_cycles(12);
    if (bist_fail === 1'b1 && fail_rise < 0) begin
      fail_rise = cycle - 1;
    end
    if (planted) begin
      expect_that(fault_read_cycle >= 0, "March C- read no word that the stuck bit falsifies");
      expect_that(fail_rise >= fault_read_cycle + 2 && fail_rise <= fault_read_cycle + 8,
                  $sformatf("bist_fail rose in cycle %0d, first failing read in cycle %0d", fail_rise, fault_read_cycle));
      expect_that(bist_fail === 1'b1, "bist_fail not sticky");
      clear_request = 1'b1;
      wait_cycles(8);
      expect_that(bist_fail === 1'b0, "bist_fail_clr did not clear bist_fail");
      wait_cycles(20);
      expect_that(bist_fail === 1'b0, "bist_fail rose again without a compare");
    end

    // BIST exit
    mode_request = 1'b0;
    exit_request = 1'b1;
    wait_cycles(2);
    hold_request = 1'b0;
    wait_cycles(10);
    credit_mode[3] = CREDIT_PROMPT;
    if (planted) begin
      for (int w = 0; w < 24; w++) begin
        plan[w % SMS].push_back(random_park(w % SMS, 32 + w));
      end
      set_random(30, 30, 0, 60, 10, -1);
    end else begin
      // full load after the run: an overflow marks its set again
      for (int k = 0; k < SMS; k++) begin
        for (int w = 0; w < 16; w++) begin
          plan[k].push_back(make_park(w, 1'b0, sector_of(w % 4, 4 * k + w / 4, 36'h2E0), w % 8, 1'b0, PRED_EQ,
                                      64'd0, 0));
        end
      end
      wait_plans(400);
      wait_cycles(12);
      free_overflows = 0;
      free_flushes   = 0;
      load_on = 1'b1;
      wait_cycles(300);
      load_on = 1'b0;
      expect_that(free_overflows > 0 && free_flushes > 0,
                  $sformatf("full load after BIST: %0d overflows counted, %0d flushes", free_overflows, free_flushes));
      set_random(30, 30, 30, 60, 10, -1);
    end
    wait_cycles(1200);
  endtask

  // ---------------------------------------------------------------- reset during traffic
  task automatic test_reset();
    int earlier [$];
    int taken;
    int parks_from;
    int kept;
    int refused;
    int waited;

    // resets in the middle of heavy traffic
    for (int round = 0; round < 2; round++) begin
      set_random(80, 80, 40, 80, 20, -1);
      wait_cycles(300 + random.below(200));
      reset_request = 1'b0;
      wait_cycles(RESET_CYCLES);
      reset_request = 1'b1;
      wait_cycles(2);
    end
    set_random(35, 35, 30, 60, 10, -1);
    wait_cycles(800);
    credit_mode[2] = CREDIT_HOLD;
    wait_cycles(100);
    for (int w = 0; w < 64; w++) begin
      if (warp_state[1][w] == WARP_PARKED) begin
        earlier.push_back(w);
      end
    end
    reset_request = 1'b0;
    wait_cycles(1);
    random_on = 1'b0;
    wait_cycles(RESET_CYCLES - 1);
    reset_request = 1'b1;
    wait_cycles(2);
    credit_mode[2] = CREDIT_PROMPT;

    // bist_hold right after the release
    // The hold reaches the router's register in cycle R + 7 after a release in
    // cycle R, one cycle before its feed-quiet count can first read 8.
    wait_cycles(4);
    hold_request = 1'b1;
    waited = 0;
    while (waited < 400 && !(waited > 8 && bist_drained === 1'b1)) begin
      wait_cycles(1);
      waited++;
    end
    expect_that(bist_drained === 1'b1, "bist_drained not high after 400 cycles of bist_hold after the reset");
    wait_cycles(4);
    hold_request = 1'b0;
    wait_cycles(10);

    // credits after reset
    credit_mode[0] = CREDIT_HOLD;
    taken = received[0];
    for (int w = 0; w < 12; w++) begin
      plan[0].push_back(make_park(w, 1'b0, sector_of(w % 4, 9, 36'h3C), w % 4, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(100);
    wait_cycles(10);
    for (int w = 0; w < 12; w++) begin
      plan[0].push_back(make_other(w, PARK_OP_REMOVE));
    end
    wait_plans(100);
    wait_cycles(30);
    expect_that(received[0] - taken == WAKE_CREDITS, $sformatf("SM0 took %0d wakes after reset with no credits returned",
                                                               received[0] - taken));
    credit_mode[0] = CREDIT_PROMPT;

    // warps freed by the reset
    foreach (earlier[i]) begin
      plan[1].push_back(make_other(earlier[i], PARK_OP_REMOVE));
    end
    wait_plans(200);

    // SM3 fills bank 0 set 61, and the first of the warps parks there again.
    for (int w = 0; w < MAX_WAYS; w++) begin
      plan[3].push_back(make_park(60 + w, 1'b0, sector_of(0, 61, 36'h3D), w, 1'b0, PRED_EQ, 64'd0, 0));
    end
    wait_plans(100);
    wait_cycles(12);
    parks_from = cycle;
    foreach (earlier[i]) begin
      plan[1].push_back((i == 0) ? make_park(earlier[i], 1'b0, sector_of(0, 61, 36'h3D), 4, 1'b0, PRED_EQ, 64'd0, 0)
                                 : random_park(1, earlier[i]));
    end
    wait_plans(200);
    wait_cycles(30);

    // A park that meets a full set is woken at once, so only the others must
    // still be parked, and each of them held by its bank.
    kept    = 0;
    refused = 0;
    foreach (earlier[i]) begin
      logic [7:0] warp;
      bit         held;
      warp = {2'd1, 6'(earlier[i])};
      held = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        held |= banks[b].holds(warp);
        if (banks[b].refused_at[warp] >= parks_from) begin
          refused++;
        end
      end
      kept += int'(warp_state[1][earlier[i]] == WARP_PARKED && held);
    end
    $display("SM1 parks %0d warps again after the reset: %0d held, %0d turned away", earlier.size(), kept, refused);
    expect_that(earlier.size() == 0 || refused > 0, "park of SM1 on the full bank 0 set 61 not turned away");
    expect_that(kept + refused == earlier.size(),
                $sformatf("SM1 has %0d of %0d warps parked again and held by a bank, %0d turned away by a full set",
                          kept, earlier.size(), refused));
    set_random(35, 35, 30, 60, 10, -1);
    wait_cycles(1500);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    scoreboard = new();
    test        = "random";
    seed        = 1;
    fault_macro = -1;
    fault_value = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_value=%d", fault_value));
    random = new(seed);
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = new(b, scoreboard, random);
    end
    for (int i = 0; i < HOT_SLOTS; i++) begin
      hot_slot[i] = random.below(SET_SLOTS);
    end

    cycle            = 0;
    judging          = 1'b0;
    reset_age        = 0;
    release_cycle    = 0;
    reset_request    = 1'b0;
    random_on        = 1'b0;
    snoop_rate       = 0;
    tap_rate         = 0;
    request_rate     = 0;
    hit_rate         = 0;
    expire_rate      = 0;
    focus_bank       = -1;
    load_on          = 1'b0;
    held_overflows   = 0;
    free_overflows   = 0;
    free_flushes     = 0;
    hold_request     = 1'b0;
    mode_request     = 1'b0;
    exit_request     = 1'b0;
    clear_request    = 1'b0;
    march_on         = 1'b0;
    march_step       = 0;
    fault_read_cycle = -1;
    fail_expected    = fault_macro == DIR_MACRO;
    for (int k = 0; k < SMS; k++) begin
      credit_mode[k] = CREDIT_PROMPT;
      received[k]    = 0;
      current[k]     = blank_request();
    end
    clear_models();

    rst_sync_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    tap_valid  = 1'b0;
    tap_op     = '0;
    tap_sector = '0;
    tap_mask   = '0;
    tap_data   = '0;
    for (int k = 0; k < SMS; k++) begin
      snp_valid[k]   = 1'b0;
      snp_atomic[k]  = 1'b0;
      snp_sector[k]  = '0;
      snp_mask[k]    = '0;
      snp_data[k]    = '0;
      wake_credit[k] = '0;
      drive_request(k, blank_request(), 1'b0);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_wake_valid[b]  = '0;
      bank_wake_warp[b]   = '0;
      bank_wake_reason[b] = '0;
      occupancy[b]        = '0;
      service_req[b]      = 1'b0;
    end
    bist_hold     = 1'b0;
    bist_mode     = 1'b0;
    bist_ce       = 1'b0;
    bist_we       = 1'b0;
    bist_addr     = '0;
    bist_wdata    = 1'b0;
    bist_cmp      = 1'b0;
    bist_exp      = 1'b0;
    bist_fail_clr = 1'b0;
    bist_exit     = 1'b0;

    $display("test %s seed %0d", test, seed);
    wait_cycles(RESET_CYCLES);
    reset_request = 1'b1;
    wait_cycles(4);

    if (test == "directed") begin
      test_directed();
    end else if (test == "wakes") begin
      test_wakes();
    end else if (test == "storm") begin
      test_storm();
    end else if (test == "workload") begin
      test_workload();
    end else if (test == "random") begin
      test_random();
    end else if (test == "overload") begin
      test_overload();
    end else if (test == "race") begin
      test_race();
    end else if (test == "bist") begin
      test_bist();
    end else if (test == "reset") begin
      test_reset();
    end else begin
      scoreboard.fail($sformatf("unknown test %s", test));
    end
    drain();

    scoreboard.analyse(SETTLE);
    scoreboard.summary(test);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    end
    $finish;
  end

endmodule
