// ============================================================================
// wam_bank_tb.sv: self-checking testbench of the watch bank
// ============================================================================

`timescale 1ns / 1ps

module wam_bank_tb;

  import wam_pkg::*;
  import wam_bank_model_pkg::*;
  import wam_bank_stimulus_pkg::*;

  // ================================================================ settings
  // WAYS must equal the bank's default, since the bench does not override it.
  localparam int     WAYS        = 4;
  localparam int     HISTORY     = 16;
  localparam longint JUDGE_FROM  = 4;
  localparam int     ERROR_LIMIT = 20;
  localparam int     BUSY_SET    = 63;

  // ================================================================ bank ports
  logic                          clk;
  logic                          rst_sync_n;
  logic                          scan_en;
  logic [BANK_CHAINS-1:0]        scan_in;
  logic [BANK_CHAINS-1:0]        scan_out;
  logic                          feed_valid;
  logic [FEED_OP_W-1:0]          feed_op;
  logic [SET_W-1:0]              feed_set;
  logic [PTAG_W-1:0]             feed_tag;
  logic [MASK_W-1:0]             feed_mask;
  logic [DATA_W-1:0]             feed_data;
  logic                          tick;
  logic [WAKE_LANES-1:0]         wake_valid;
  logic [WAKE_LANES*WARP_W-1:0]  wake_warp;
  logic [WAKE_LANES*REASON_W-1:0] wake_reason;
  logic [SETS-1:0]               occupancy;
  logic                          service_req;
  logic                          bist_mode;
  logic                          bist_ce;
  logic                          bist_we;
  logic [SET_W-1:0]              bist_addr;
  logic                          bist_wdata;
  logic                          bist_cmp;
  logic                          bist_exp;
  logic                          bist_fail_clr;
  logic                          bist_exit;
  logic [BANK_MACROS-1:0]        bist_fail;

  // The bank sits in a block named u_bank0 so that the macro models give its
  // macros the numbers 0 to 8, as bank 0 of the top has them.
  if (1) begin : u_bank0
    wam_bank dut (
      .clk           (clk),
      .rst_sync_n    (rst_sync_n),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .feed_valid    (feed_valid),
      .feed_op       (feed_op),
      .feed_set      (feed_set),
      .feed_tag      (feed_tag),
      .feed_mask     (feed_mask),
      .feed_data     (feed_data),
      .tick          (tick),
      .wake_valid    (wake_valid),
      .wake_warp     (wake_warp),
      .wake_reason   (wake_reason),
      .occupancy     (occupancy),
      .service_req   (service_req),
      .bist_mode     (bist_mode),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_cmp      (bist_cmp),
      .bist_exp      (bist_exp),
      .bist_fail_clr (bist_fail_clr),
      .bist_exit     (bist_exit),
      .bist_fail     (bist_fail)
    );
  end

  // ================================================================ run state
  wam_bank_model model;
  bank_traffic   traffic;
  string         test_name;
  int            seed;
  longint        cycle;
  longint        watchdog;
  int            errors;
  real           period_ns;
  bit            trace;

  initial begin
    test_name = "";
    seed = 1;
    cycle = 0;
    errors = 0;
    period_ns = 1.0;
    watchdog = 100000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(WAYS);
    traffic = new(model, WAYS);
  end

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------- errors and verdict
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("test %s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void verdict();
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ================================================================ driver
  typedef struct packed {
    logic             mode;
    logic             ce;
    logic             we;
    logic [SET_W-1:0] addr;
    logic             wdata;
    logic             cmp;
    logic             exp;
    logic             fail_clr;
    logic             exit;
  } bist_bus_t;

  feed_t                  next_feed;
  logic [BANK_MACROS-1:0] mismatch_now;
  logic                   next_tick;
  logic                   next_rst_n;
  bist_bus_t              next_bist;
  logic [BANK_MACROS-1:0] next_mismatch;
  bit                     bist_noise;

  initial begin
    next_feed = '0;
    next_tick = 1'b0;
    next_rst_n = 1'b0;
    next_bist = '0;
    next_mismatch = '0;
    mismatch_now = '0;
    bist_noise = 1'b0;
    rst_sync_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    feed_valid = 1'b0;
    feed_op = '0;
    feed_set = '0;
    feed_tag = '0;
    feed_mask = '0;
    feed_data = '0;
    tick = 1'b0;
    {bist_mode, bist_ce, bist_we, bist_addr, bist_wdata, bist_cmp, bist_exp, bist_fail_clr, bist_exit} = '0;
  end

  // Tests set the next_ values once per cycle, right after the rising edge, and
  // the falling edge drives them. Fields that the operation does not use carry
  // random values.
  always @(negedge clk) begin
    feed_t     feed;
    bist_bus_t bus;

    feed = next_feed;
    if (!feed.valid) begin
      feed.op = FEED_OP_W'($urandom);
      feed.set = SET_W'($urandom);
      feed.tag = PTAG_W'($urandom);
      feed.mask = $urandom;
      feed.data = feed_word::random_data();
    end
    bus = next_bist;
    if (bist_noise && !bus.mode) begin
      {bus.ce, bus.we, bus.wdata, bus.cmp, bus.exp} = 5'($urandom);
      bus.addr = SET_W'($urandom);
    end

    rst_sync_n = next_rst_n;
    scan_in = BANK_CHAINS'($urandom);
    {feed_valid, feed_op, feed_set, feed_tag, feed_mask, feed_data} = feed;
    tick = next_tick;
    {bist_mode, bist_ce, bist_we, bist_addr, bist_wdata, bist_cmp, bist_exp, bist_fail_clr, bist_exit} = bus;
    mismatch_now = next_mismatch;

    next_feed = '0;
    next_tick = 1'b0;
    next_mismatch = '0;
    next_bist.ce = 1'b0;
    next_bist.we = 1'b0;
    next_bist.cmp = 1'b0;
    next_bist.fail_clr = 1'b0;
    next_bist.exit = 1'b0;
  end

  // Returns a quarter period after the rising edge that takes the cycle's
  // inputs, when the scoreboard has judged that edge and counted the cycle.
  task automatic advance();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      advance();
    end
  endtask

  // ---------------------------------------------------------------- issue with bookkeeping
  int     parks_issued [WARPS];
  int     wakes_seen   [WARPS];
  int     woken_count  [WARPS];
  logic [1:0] woken_reason [WARPS];
  longint woken_cycle  [WARPS];

  initial begin
    for (int i = 0; i < WARPS; i++) begin
      parks_issued[i] = 0;
      wakes_seen[i] = 0;
      woken_count[i] = 0;
      woken_reason[i] = '0;
      woken_cycle[i] = 0;
    end
  end

  task automatic issue(feed_t feed);
    int warp;
    if (feed.valid && feed.op == FEED_PARK) begin
      warp = int'(feed.data[PF_WARP +: WARP_W]);
      parks_issued[warp]++;
      woken_count[warp] = 0;
      traffic.parked(warp, int'(feed.set));
    end
    next_feed = feed;
    advance();
  endtask

  task automatic drain();
    idle(2 * WAKE_DELAY);
  endtask

  task automatic expect_woken(int warp, logic [1:0] reason, string what);
    if (woken_count[warp] != 1 || woken_reason[warp] != reason) begin
      fail($sformatf("%s: warp %0d should have one wake with reason %0d, has %0d (last reason %0d)",
                     what, warp, reason, woken_count[warp], woken_reason[warp]));
    end
  endtask

  task automatic expect_waiting(int warp, string what);
    if (woken_count[warp] != 0) begin
      fail($sformatf("%s: warp %0d should still wait, has %0d wakes (last reason %0d)",
                     what, warp, woken_count[warp], woken_reason[warp]));
    end
  endtask

  task automatic flush_sets(int first, int count);
    for (int s = first; s < first + count; s++) begin
      issue(feed_word::flush(s));
    end
    drain();
  endtask

  // Every park ends in exactly one wake once every set has been flushed.
  task automatic check_balance(string what);
    flush_sets(0, SETS);
    for (int i = 0; i < WARPS; i++) begin
      if (parks_issued[i] != wakes_seen[i]) begin
        fail($sformatf("%s: warp %0d parked %0d times and woke %0d times", what, i, parks_issued[i],
                       wakes_seen[i]));
      end
    end
  endtask

  // Waiters that bist_exit or a reset removed have no wake to come.
  task automatic forget_waiters();
    for (int i = 0; i < WARPS; i++) begin
      parks_issued[i] = wakes_seen[i];
    end
    traffic.forget();
  endtask

  task automatic pulse_reset(int cycles);
    next_rst_n = 1'b0;
    repeat (cycles) begin
      if ($urandom_range(1)) begin
        next_feed = feed_word::park($urandom_range(SETS - 1), PTAG_W'($urandom), $urandom_range(WARPS - 1),
                                    PRED_W'($urandom), 1'($urandom), $urandom_range(7), {$urandom, $urandom}, 0);
      end else begin
        next_feed = feed_word::write($urandom_range(SETS - 1), PTAG_W'($urandom), $urandom, feed_word::random_data(),
                                     1'b1);
      end
      advance();
    end
    next_rst_n = 1'b1;
    advance();
    forget_waiters();
    for (int i = 0; i < WARPS; i++) begin
      woken_count[i] = 0;
    end
  endtask

  // ================================================================ scoreboard
  // Outputs are sampled at the falling edge and judged at the next rising edge,
  // together with the inputs that edge takes.
  wake_t                  seen_wake;
  logic [SETS-1:0]        seen_occupancy;
  logic                   seen_service;
  logic [BANK_MACROS-1:0] seen_fail;

  feed_t                  feed_history      [HISTORY];
  bit                     reset_history     [HISTORY];
  bit                     exit_history      [HISTORY];
  bit                     mode_history      [HISTORY];
  bit                     clear_history     [HISTORY];
  logic [BANK_MACROS-1:0] mismatch_history  [HISTORY];
  logic [SETS-1:0]        occupancy_history [HISTORY];
  bit                     service_history   [HISTORY];

  logic [BANK_MACROS-1:0] fail_expected;
  longint                 fail_unsure_until [BANK_MACROS];
  longint                 fail_first_seen   [BANK_MACROS];
  bit                     reset_window;

  initial begin
    seen_wake = '0;
    seen_occupancy = '0;
    seen_service = 1'b0;
    seen_fail = '0;
    fail_expected = '0;
    reset_window = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      feed_history[i] = '0;
      reset_history[i] = 1'b1;
      exit_history[i] = 1'b0;
      mode_history[i] = 1'b0;
      clear_history[i] = 1'b0;
      mismatch_history[i] = '0;
      occupancy_history[i] = '0;
      service_history[i] = 1'b0;
    end
    for (int m = 0; m < BANK_MACROS; m++) begin
      fail_unsure_until[m] = JUDGE_FROM;
      fail_first_seen[m] = -1;
    end
  end

  always @(negedge clk) begin
    seen_wake = {wake_valid, wake_warp, wake_reason};
    seen_occupancy = occupancy;
    seen_service = service_req;
    seen_fail = bist_fail;
  end

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic bit reset_at(longint at);
    return at < 0 ? 1'b1 : reset_history[slot_of(at)];
  endfunction

  always @(posedge clk) begin
    score();
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", watchdog));
      verdict();
    end
  end

  task automatic score();
    int     here;
    longint slot;
    bit     affected;
    bit     dead;
    wake_t  predicted;
    string  text;
    feed_t  feed;

    here = slot_of(cycle);
    feed_history[here] = {feed_valid, feed_op, feed_set, feed_tag, feed_mask, feed_data};
    reset_history[here] = !rst_sync_n;
    exit_history[here] = bist_exit;
    mode_history[here] = bist_mode;
    clear_history[here] = bist_fail_clr;
    mismatch_history[here] = mismatch_now;
    occupancy_history[here] = seen_occupancy;
    service_history[here] = seen_service;

    score_fail_flags();
    if (cycle >= JUDGE_FROM) begin
      check_one_reason(seen_wake);
    end

    slot = cycle - WAKE_DELAY;
    if (slot >= 0) begin
      // Reset reaches the wake of slot F from cycle F - 1 (registered port) to
      // F + 4 (direct). Wakes inside that window are only judged where both agree.
      affected = 1'b0;
      dead = 1'b0;
      for (longint at = slot - 1; at <= slot + 4; at++) begin
        affected |= reset_at(at);
      end
      for (longint at = slot; at <= slot + 3; at++) begin
        dead |= reset_at(at);
      end

      if (affected) begin
        if (!reset_window) begin
          model.clear(slot + WAKE_DELAY);
          reset_window = 1'b1;
        end
        judge_levels(slot);
        if (dead && cycle >= JUDGE_FROM && seen_wake.valid != '0) begin
          fail($sformatf("wake during reset:%s", wake_text(seen_wake)));
        end
      end else begin
        reset_window = 1'b0;
        if (cycle >= JUDGE_FROM) begin
          log_wakes();
        end
        if (slot >= 1 && exit_history[slot_of(slot - 1)]) begin
          model.clear(slot + 3);
        end
        judge_levels(slot);
        model.update_waiting(slot);
        feed = feed_history[slot_of(slot)];
        if (trace) begin
          $display("TRACE slot %0d %s set %0d tag %h mask %h data %h, seen%s, ways%s", slot, op_name(feed),
                   feed.set, feed.tag, feed.mask, feed.data[127:0], wake_text(seen_wake), ways_text(feed.set));
        end
        if (feed.valid) begin
          predicted = model.execute(slot, feed);
          if (cycle >= JUDGE_FROM && !same_wake(predicted, seen_wake)) begin
            fail($sformatf("slot %0d %s set %0d: expected%s, seen%s", slot, op_name(feed), feed.set,
                           wake_text(predicted), wake_text(seen_wake)));
          end
        end else begin
          text = model.free_slot(slot, seen_wake, !mode_history[slot_of(slot)]);
          if (text != "") begin
            fail($sformatf("free slot %0d, seen%s:%s", slot, wake_text(seen_wake), text));
          end
        end
      end
    end

    if (tick && !reset_at(cycle) && !reset_at(cycle - 1)) begin
      if (trace) begin
        $display("TRACE tick in cycle %0d", cycle);
      end
      model.tick(cycle);
    end
  endtask

  function automatic string ways_text(int s);
    string text;
    text = "";
    for (int w = 0; w < WAYS; w++) begin
      text = {text, model.entry[s][w].valid ? $sformatf(" %0d:warp%0d", w, model.entry[s][w].warp)
                                            : $sformatf(" %0d:free@%0d", w, model.entry[s][w].freed)};
    end
    return text;
  endfunction

  function automatic bit same_wake(wake_t expected, wake_t seen);
    if (expected.valid != seen.valid) begin
      return 1'b0;
    end
    for (int lane = 0; lane < WAKE_LANES; lane++) begin
      if (expected.valid[lane] && (expected.warp[8*lane +: 8] != seen.warp[8*lane +: 8] ||
                                   expected.reason[2*lane +: 2] != seen.reason[2*lane +: 2])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge_levels(longint at);
    string text;
    if (at < JUDGE_FROM) begin
      return;
    end
    text = model.check_occupancy(at, occupancy_history[slot_of(at)]);
    if (text != "") begin
      fail($sformatf("occupancy %h:%s", occupancy_history[slot_of(at)], text));
    end
    text = model.check_service(at, service_history[slot_of(at)]);
    if (text != "") begin
      fail($sformatf("service_req in cycle %0d:%s", at, text));
    end
  endtask

  task automatic log_wakes();
    int warp;
    for (int lane = 0; lane < WAKE_LANES; lane++) begin
      if (seen_wake.valid[lane]) begin
        warp = int'(seen_wake.warp[8*lane +: 8]);
        wakes_seen[warp]++;
        woken_count[warp]++;
        woken_reason[warp] = seen_wake.reason[2*lane +: 2];
        woken_cycle[warp] = cycle;
        traffic.woken(warp);
      end
    end
  endtask

  // ---------------------------------------------------------------- one reason per cycle
  // The router decodes one reason for each bank and cycle. Every valid lane
  // must therefore carry the same reason, whatever the model predicts.
  function automatic void check_one_reason(wake_t wake);
    string      lanes;
    bit         mixed;
    bit         found;
    logic [1:0] first;

    lanes = "";
    mixed = 1'b0;
    found = 1'b0;
    first = '0;
    for (int lane = 0; lane < WAKE_LANES; lane++) begin
      if (wake.valid[lane] === 1'b1) begin
        lanes = {lanes, $sformatf(" lane %0d reason %0d", lane, wake.reason[2*lane +: 2])};
        if (!found) begin
          first = wake.reason[2*lane +: 2];
          found = 1'b1;
        end else if (wake.reason[2*lane +: 2] !== first) begin
          mixed = 1'b1;
        end
      end
    end
    if (mixed) begin
      fail($sformatf("valid wake lanes carry different reasons:%s", lanes));
    end
  endfunction

  // ---------------------------------------------------------------- BIST fail flags
  // A clear issued in cycle C shows from C + 2 to C + 3, a failing read from
  // C + 3 to C + 4, and the reset from the cycle after it to two cycles after.
  task automatic score_fail_flags();
    logic [BANK_MACROS-1:0] mismatch;
    mismatch = mismatch_history[slot_of(cycle - 3)];
    for (int m = 0; m < BANK_MACROS; m++) begin
      if (reset_at(cycle - 1)) begin
        fail_expected[m] = 1'b0;
        if (!reset_at(cycle - 2)) begin
          fail_unsure_until[m] = cycle + 1;
        end
      end else if (cycle >= 2 && clear_history[slot_of(cycle - 2)]) begin
        fail_expected[m] = 1'b0;
        fail_unsure_until[m] = cycle;
      end
      if (cycle >= 3 && mismatch[m] && !fail_expected[m]) begin
        fail_expected[m] = 1'b1;
        fail_unsure_until[m] = cycle;
      end
      if (cycle >= JUDGE_FROM && seen_fail[m] && fail_first_seen[m] < 0) begin
        fail_first_seen[m] = cycle;
      end
      if (cycle >= JUDGE_FROM && cycle > fail_unsure_until[m] && seen_fail[m] != fail_expected[m]) begin
        fail($sformatf("bist_fail[%0d] is %0d, expected %0d", m, seen_fail[m], fail_expected[m]));
      end
    end
  endtask

  // ================================================================ BIST driver
  bit     march_memory [SETS];
  bit     march_known  [SETS];
  bit     march_output;
  bit     output_known;
  int     fault_macro;
  int     fault_value;
  longint fault_first_expected;

  initial begin
    fault_first_expected = -1;
    fault_macro = -1;
    fault_value = 1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_value=%d", fault_value));
    march_output = 1'b0;
    output_known = 1'b0;
    for (int a = 0; a < SETS; a++) begin
      march_memory[a] = 1'b0;
      march_known[a] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fault_macro >= 0 && fault_macro < BANK_MACROS && mismatch_now[fault_macro] && fault_first_expected < 0) begin
      fault_first_expected = cycle;
    end
  end

  function automatic bit macro_present(int m);
    if (m == BANK_MACROS - 1) begin
      return 1'b1;
    end
    return (m % MAX_WAYS) < WAYS;
  endfunction

  // The macros return the addressed word on every access, the old word on a
  // write, and hold it while chip enable is low. A compare checks that word.
  task automatic bist_access(bit enable, bit write, int addr, bit value, bit compare, bit expected);
    next_bist.ce = enable;
    next_bist.we = write;
    next_bist.addr = SET_W'(addr);
    next_bist.wdata = value;
    next_bist.cmp = compare;
    next_bist.exp = expected;
    if (enable) begin
      march_output = march_memory[addr];
      output_known = march_known[addr];
      if (write) begin
        march_memory[addr] = value;
        march_known[addr] = 1'b1;
      end
    end
    if (compare && next_bist.mode) begin
      if (!output_known) begin
        fail($sformatf("BIST compare of an unwritten word at address %0d", addr));
      end
      for (int m = 0; m < BANK_MACROS; m++) begin
        next_mismatch[m] = macro_present(m) &&
                           (march_output != expected || (m == fault_macro && fault_value[0] != expected));
      end
    end
    advance();
  endtask

  task automatic bist_write(int addr, bit value);
    bist_access(1'b1, 1'b1, addr, value, 1'b0, 1'b0);
  endtask

  task automatic bist_read(int addr, bit expected, bit compare);
    bist_access(1'b1, 1'b0, addr, 1'b0, compare, expected);
  endtask

  task automatic bist_clear();
    next_bist.fail_clr = 1'b1;
    advance();
  endtask

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  task automatic march();
    for (int a = 0; a < SETS; a++) begin
      bist_write(a, 1'b0);
    end
    for (int a = 0; a < SETS; a++) begin
      bist_read(a, 1'b0, 1'b1);
      bist_write(a, 1'b1);
    end
    for (int a = 0; a < SETS; a++) begin
      bist_read(a, 1'b1, 1'b1);
      bist_write(a, 1'b0);
    end
    for (int a = SETS - 1; a >= 0; a--) begin
      bist_read(a, 1'b0, 1'b1);
      bist_write(a, 1'b1);
    end
    for (int a = SETS - 1; a >= 0; a--) begin
      bist_read(a, 1'b1, 1'b1);
      bist_write(a, 1'b0);
    end
    for (int a = 0; a < SETS; a++) begin
      bist_read(a, 1'b0, 1'b1);
    end
  endtask

  task automatic enter_bist();
    next_bist.mode = 1'b1;
    idle(2);
  endtask

  task automatic leave_bist();
    idle(4);
    next_bist.mode = 1'b0;
    idle(2);
    next_bist.exit = 1'b1;
    idle(8);
    forget_waiters();
  endtask

  // ================================================================ hand-checked predicates
  // Independent of the model's comparison: less-than from the borrow of a
  // subtraction, signed order by flipping the sign bits.
  function automatic bit borrow_less(logic [63:0] w, logic [63:0] v, bit wide);
    logic [64:0] difference;
    if (wide) begin
      difference = {1'b0, w} - {1'b0, v};
      return difference[64];
    end
    difference = {33'd0, w[31:0]} - {33'd0, v[31:0]};
    return difference[32];
  endfunction

  function automatic bit expected_wake(logic [3:0] pred, bit wide, logic [63:0] w, logic [63:0] v);
    logic [63:0] sign;
    bit          equal;
    bit          lt_u;
    bit          lt_s;
    sign = wide ? 64'h8000_0000_0000_0000 : 64'h0000_0000_8000_0000;
    equal = wide ? w == v : w[31:0] == v[31:0];
    lt_u = borrow_less(w, v, wide);
    lt_s = borrow_less(w ^ sign, v ^ sign, wide);
    case (pred)
      4'd0:    return equal;
      4'd1:    return !equal;
      4'd2:    return lt_s;
      4'd3:    return lt_s || equal;
      4'd4:    return !lt_s && !equal;
      4'd5:    return !lt_s;
      4'd6:    return lt_u;
      4'd7:    return lt_u || equal;
      4'd8:    return !lt_u && !equal;
      4'd9:    return !lt_u;
      default: return 1'b0;
    endcase
  endfunction

  // ================================================================ directed test
  task automatic test_directed();
    logic [PTAG_W-1:0] tag;
    logic [63:0]       edges [$];
    logic [63:0]       value;
    logic [63:0]       word;
    logic [3:0]        pred_of [64];
    bit                wide_of [64];
    logic [63:0]       value_of [64];
    logic [63:0]       word_of_case [64];
    int                offset_of [64];
    logic [PTAG_W-1:0] tag_of [64];
    int                byte_of [64];
    int                cases;
    int                first_byte;

    idle(4);

    // ---------------------------------------------------------------- each operation
    tag = 23'h12345;
    issue(feed_word::park(3, tag, 1, PRED_EQ, 1'b0, 2, 64'h0000_0000_0000_1234, 0));
    issue(feed_word::park(4, tag, 2, PRED_EQ, 1'b0, 5, 64'h0000_0000_0000_0005, 0));
    issue(feed_word::park(5, tag, 3, PRED_EQ, 1'b1, 3, 64'h1111_2222_3333_4444, 0));
    issue(feed_word::park(6, tag, 4, PRED_NE, 1'b0, 0, 64'h0000_0000_0000_0000, 0));
    idle(3);
    issue(feed_word::write(3, tag, '1, feed_word::place_word(feed_word::random_data(), 2, 1'b0, 64'h1234), 1'b0));
    issue(feed_word::write(4, tag, '1, feed_word::place_word(feed_word::random_data(), 5, 1'b0, 64'h6), 1'b0));
    issue(feed_word::store(5, tag, 3, 1'b1, 64'h1111_2222_3333_4445));
    issue(feed_word::write(6, tag ^ 23'h1, '1, feed_word::place_word('0, 0, 1'b0, 64'h1), 1'b0));
    issue(feed_word::write(6, tag, ~feed_word::word_mask(0, 1'b0), feed_word::random_data(), 1'b0));
    drain();
    expect_woken(1, REASON_WRITE, "full write, EQ true");
    expect_waiting(2, "full write, EQ false");
    expect_waiting(3, "64-bit full write, EQ false");
    expect_waiting(4, "other tag, or neighbouring words");

    issue(feed_word::write(4, tag, 32'h0020_0000, feed_word::random_data(), 1'b1));
    issue(feed_word::write(5, tag, 32'h0000_0000, feed_word::random_data(), 1'b1));
    issue(feed_word::write(5, tag, feed_word::word_mask(3, 1'b1) & 32'h0000_1000, feed_word::random_data(), 1'b0));
    issue(feed_word::remove(6, 4));
    issue(feed_word::remove(6, 4));
    issue(feed_word::remove(7, 9));
    drain();
    expect_woken(2, REASON_WRITE, "atomic on one byte");
    expect_woken(3, REASON_WRITE, "partial write of a 64-bit word");
    expect_woken(4, REASON_REMOVED, "removal");

    // ---------------------------------------------------------------- full set and lowest free way
    for (int w = 0; w < WAYS; w++) begin
      issue(feed_word::park(10, 23'h777 + 23'(w), 10 + w, PRED_EQ, 1'b0, w, 64'h0, 0));
    end
    issue(feed_word::park(10, 23'h700, 20, PRED_EQ, 1'b0, 0, 64'h0, 0));
    drain();
    expect_woken(20, REASON_SPURIOUS, "park on a full set");
    issue(feed_word::remove(10, 11));
    drain();
    expect_woken(11, REASON_REMOVED, "removal from a full set");
    issue(feed_word::park(10, 23'h701, 21, PRED_EQ, 1'b0, 0, 64'h0, 0));
    drain();
    expect_waiting(21, "park into the freed way");
    issue(feed_word::flush(10));
    issue(feed_word::flush(11));
    drain();
    for (int w = 0; w < WAYS; w++) begin
      if (w != 1) begin
        expect_woken(10 + w, REASON_SPURIOUS, "flush");
      end
    end
    expect_woken(21, REASON_SPURIOUS, "flush of the refilled way");

    // ---------------------------------------------------------------- value lost
    issue(feed_word::park(12, tag, 30, PRED_EQ, 1'b0, 0, 64'd10, 0));
    issue(feed_word::park(12, tag, 31, PRED_EQ, 1'b0, 1, 64'd20, 0));
    idle(3);
    issue(feed_word::store(12, tag, 1, 1'b0, 64'd21));
    issue(feed_word::store(12, tag, 0, 1'b0, 64'd11));
    drain();
    expect_woken(30, REASON_WRITE, "value lost, predicate false");
    expect_waiting(31, "last park keeps its value");
    issue(feed_word::park(12, tag, 32, PRED_EQ, 1'b1, 2, 64'd40, 0));
    issue(feed_word::remove(12, 32));
    idle(3);
    issue(feed_word::store(12, tag, 1, 1'b0, 64'd21));
    drain();
    expect_woken(31, REASON_WRITE, "value lost stays after the removal");
    issue(feed_word::park(12, tag, 33, PRED_GT_U, 1'b0, 7, 64'd100, 0));
    idle(3);
    issue(feed_word::store(12, tag, 7, 1'b0, 64'd99));
    issue(feed_word::store(12, tag, 7, 1'b0, 64'd101));
    drain();
    expect_woken(32, REASON_REMOVED, "removal");
    expect_woken(33, REASON_WRITE, "park into a freed value-lost way");

    // ---------------------------------------------------------------- predicates at the edges
    edges = '{64'h0, 64'h1, 64'h7fff_ffff, 64'h8000_0000, 64'hffff_ffff, 64'h1_0000_0000,
              64'h7fff_ffff_ffff_ffff, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff,
              64'h8000_0000_7fff_ffff};
    cases = 0;
    for (int pred = 0; pred < 16; pred++) begin
      for (int wide = 0; wide < 2; wide++) begin
        foreach (edges[e]) begin
          for (int delta = -1; delta <= 1; delta++) begin
            value = edges[e];
            word = value + 64'(delta);
            if (wide == 0) begin
              value[63:32] = 32'($urandom);
              word[63:32] = 32'($urandom);
            end
            pred_of[cases] = 4'(pred);
            wide_of[cases] = wide[0];
            value_of[cases] = value;
            word_of_case[cases] = word;
            offset_of[cases] = $urandom_range(7);
            cases++;
            if (cases == 64) begin
              predicate_batch(cases, pred_of, wide_of, value_of, word_of_case, offset_of);
              cases = 0;
            end
          end
        end
      end
    end
    if (cases > 0) begin
      predicate_batch(cases, pred_of, wide_of, value_of, word_of_case, offset_of);
    end

    // ---------------------------------------------------------------- word offsets, widths and masks
    cases = 0;
    for (int wide = 0; wide < 2; wide++) begin
      for (int position = 0; position < 32; position++) begin
        offset_of[cases] = wide ? 2 * (position / 8) + $urandom_range(1) : position / 4;
        byte_of[cases] = wide ? position % 8 : position % 4;
        wide_of[cases] = wide[0];
        tag_of[cases] = PTAG_W'($urandom);
        value_of[cases] = {$urandom, $urandom};
        issue(feed_word::park(cases, tag_of[cases], cases, PRED_EQ, wide_of[cases], offset_of[cases],
                              value_of[cases], 0));
        cases++;
      end
    end
    idle(3);
    for (int i = 0; i < cases; i++) begin
      issue(feed_word::write(i, tag_of[i], ~feed_word::word_mask(offset_of[i], wide_of[i]), feed_word::random_data(),
                             1'b1));
      issue(feed_word::store(i, tag_of[i], offset_of[i], wide_of[i], ~value_of[i]));
    end
    drain();
    for (int i = 0; i < cases; i++) begin
      expect_waiting(i, "write beside the word, or full write with EQ false");
    end
    for (int i = 0; i < cases; i++) begin
      first_byte = wide_of[i] ? 8 * (offset_of[i] / 2) : 4 * offset_of[i];
      issue(feed_word::write(i, tag_of[i], MASK_W'(1) << (first_byte + byte_of[i]), feed_word::random_data(), 1'b0));
    end
    drain();
    for (int i = 0; i < cases; i++) begin
      expect_woken(i, REASON_WRITE, $sformatf("partial write of byte %0d of a %0d-bit word", byte_of[i],
                                              wide_of[i] ? 64 : 32));
    end

    check_balance("directed");
  endtask

  task automatic predicate_batch(int cases, logic [3:0] pred_of [64], bit wide_of [64], logic [63:0] value_of [64],
                                 logic [63:0] word_of_case [64], int offset_of [64]);
    logic [PTAG_W-1:0] tag;
    bit                wake;
    tag = PTAG_W'($urandom);
    for (int i = 0; i < cases; i++) begin
      issue(feed_word::park(i, tag, i, pred_of[i], wide_of[i], offset_of[i], value_of[i], 0));
    end
    idle(2);
    for (int i = 0; i < cases; i++) begin
      issue(feed_word::write(i, tag, $urandom_range(1) ? '1 : feed_word::word_mask(offset_of[i], wide_of[i]),
                             feed_word::place_word(feed_word::random_data(), offset_of[i], wide_of[i],
                                                   word_of_case[i]), 1'b0));
    end
    drain();
    for (int i = 0; i < cases; i++) begin
      wake = expected_wake(pred_of[i], wide_of[i], word_of_case[i], value_of[i]);
      if (wake) begin
        expect_woken(i, REASON_WRITE, $sformatf("pred %0d %0d-bit W %h V %h", pred_of[i], wide_of[i] ? 64 : 32,
                                                word_of_case[i], value_of[i]));
      end else begin
        expect_waiting(i, $sformatf("pred %0d %0d-bit W %h V %h", pred_of[i], wide_of[i] ? 64 : 32,
                                    word_of_case[i], value_of[i]));
      end
    end
    flush_sets(0, cases);
  endtask

  // ================================================================ hazards test
  task automatic fill_set(int s, int first_warp, logic [PTAG_W-1:0] tag);
    for (int w = 0; w < WAYS; w++) begin
      issue(feed_word::park(s, tag, first_warp + w, PRED_EQ, 1'b0, w, 64'd1, 0));
    end
  endtask

  task automatic test_hazards();
    logic [PTAG_W-1:0] tag;
    int                s;

    idle(4);
    tag = 23'h2a5a5;

    // ---------------------------------------------------------------- park behind lookups
    for (int gap = 1; gap <= 3; gap++) begin
      s = 12 + gap;
      issue(feed_word::park(s, tag, 100 + gap, PRED_EQ, 1'b0, 5, 64'd0, 0));
      for (int i = 0; i < 8; i++) begin
        issue(feed_word::write(s, tag, feed_word::word_mask(5, 1'b0), feed_word::random_data(), 1'b1));
      end
      issue(feed_word::park(s, tag, 110 + gap, PRED_EQ, 1'b0, 0, 64'd1, 0));
      for (int i = 1; i < gap; i++) begin
        issue(feed_word::write(s, tag, feed_word::word_mask(5, 1'b0), feed_word::random_data(), 1'b1));
      end
      issue(feed_word::store(s, tag, 0, 1'b0, 64'd1));
      for (int i = 0; i < 4; i++) begin
        issue(feed_word::write(s, tag, feed_word::word_mask(5, 1'b0), feed_word::random_data(), 1'b1));
      end
      drain();
      expect_woken(100 + gap, REASON_WRITE, "waiter on the counter");
      expect_woken(110 + gap, REASON_WRITE, $sformatf("store %0d cycles after a park behind atomics", gap));
    end

    // ---------------------------------------------------------------- parks in consecutive cycles
    for (int w = 0; w <= WAYS; w++) begin
      issue(feed_word::park(20, tag, 120 + w, PRED_EQ, 1'b0, w, 64'd7, 0));
    end
    issue(feed_word::store(20, tag, 0, 1'b0, 64'd8));
    issue(feed_word::store(20, tag, WAYS - 1, 1'b0, 64'd8));
    drain();
    expect_woken(120, REASON_WRITE, "first of consecutive parks is value-lost");
    expect_waiting(120 + WAYS - 1, "last of consecutive parks keeps its value");
    expect_woken(120 + WAYS, REASON_SPURIOUS, "consecutive park on a full set");
    flush_sets(20, 1);

    // ---------------------------------------------------------------- free racing a park
    for (int distance = 1; distance <= 6; distance++) begin
      s = 24 + distance;
      fill_set(s, 130 + 4 * distance, tag);
      idle(4);
      issue(feed_word::store(s, tag, 1, 1'b0, 64'd1));
      idle(distance - 1);
      issue(feed_word::park(s, tag ^ 23'h1, 160 + distance, PRED_EQ, 1'b0, 0, 64'd0, 0));
      drain();
      expect_woken(130 + 4 * distance + 1, REASON_WRITE, "free racing a park");
      if (distance < FREE_TO_PARK) begin
        expect_woken(160 + distance, REASON_SPURIOUS, $sformatf("park %0d cycles after a free", distance));
      end else begin
        expect_waiting(160 + distance, $sformatf("park %0d cycles after a free", distance));
      end
    end
    flush_sets(25, 6);

    // ---------------------------------------------------------------- removal racing a wake
    for (int distance = -3; distance <= 3; distance++) begin
      if (distance == 0) begin
        continue;
      end
      s = 40 + distance;
      issue(feed_word::park(s, tag, 170 + distance + 3, PRED_EQ, 1'b0, 0, 64'd1, 0));
      idle(3);
      if (distance < 0) begin
        issue(feed_word::remove(s, 170 + distance + 3));
        idle(-distance - 1);
        issue(feed_word::store(s, tag, 0, 1'b0, 64'd1));
      end else begin
        issue(feed_word::store(s, tag, 0, 1'b0, 64'd1));
        idle(distance - 1);
        issue(feed_word::remove(s, 170 + distance + 3));
      end
      drain();
      expect_woken(170 + distance + 3, distance < 0 ? REASON_REMOVED : REASON_WRITE,
                   $sformatf("removal %0d cycles from a wake", distance));
    end

    // ---------------------------------------------------------------- flush racing a lookup
    issue(feed_word::park(48, tag, 180, PRED_EQ, 1'b0, 0, 64'd1, 0));
    issue(feed_word::park(48, tag, 181, PRED_EQ, 1'b0, 1, 64'd1, 0));
    issue(feed_word::park(49, tag, 182, PRED_EQ, 1'b0, 0, 64'd1, 0));
    issue(feed_word::park(49, tag, 183, PRED_EQ, 1'b0, 1, 64'd1, 0));
    idle(3);
    issue(feed_word::flush(48));
    issue(feed_word::store(48, tag, 0, 1'b0, 64'd1));
    issue(feed_word::store(49, tag, 1, 1'b0, 64'd1));
    issue(feed_word::flush(49));
    drain();
    expect_woken(180, REASON_SPURIOUS, "flush ahead of a lookup");
    expect_woken(181, REASON_SPURIOUS, "flush ahead of a lookup");
    expect_woken(182, REASON_SPURIOUS, "flush behind a lookup on another word");
    expect_woken(183, REASON_WRITE, "lookup ahead of a flush");

    // ---------------------------------------------------------------- operations right behind a park
    issue(feed_word::park(50, tag, 184, PRED_EQ, 1'b0, 0, 64'd1, 0));
    issue(feed_word::remove(50, 184));
    issue(feed_word::park(51, tag, 185, PRED_EQ, 1'b0, 0, 64'd1, 0));
    issue(feed_word::flush(51));
    issue(feed_word::park(52, tag, 186, PRED_EQ, 1'b1, 1, 64'd1, 0));
    issue(feed_word::write(52, tag, 32'h0000_0010, feed_word::random_data(), 1'b1));
    drain();
    expect_woken(184, REASON_REMOVED, "removal right behind its park");
    expect_woken(185, REASON_SPURIOUS, "flush right behind a park");
    expect_woken(186, REASON_WRITE, "atomic right behind a park");

    // ---------------------------------------------------------------- stale records
    fill_set(53, 190, tag);
    idle(4);
    issue(feed_word::store(53, tag, 2, 1'b0, 64'd1));
    issue(feed_word::flush(53));
    issue(feed_word::remove(53, 192));
    idle(FREE_TO_PARK - 3);
    issue(feed_word::park(53, tag, 194, PRED_EQ, 1'b0, 6, 64'd1, 0));
    issue(feed_word::remove(53, 192));
    issue(feed_word::flush(53));
    drain();
    expect_woken(192, REASON_WRITE, "way freed by a write");
    expect_woken(190, REASON_SPURIOUS, "flush behind the write");
    expect_woken(194, REASON_SPURIOUS, "park into a way with a stale record");

    fill_set(54, 200, tag);
    idle(4);
    issue(feed_word::flush(54));
    for (int distance = 1; distance <= FREE_TO_PARK; distance++) begin
      issue(feed_word::park(54, tag, 204 + distance, PRED_EQ, 1'b0, 0, 64'd1, 0));
    end
    drain();
    for (int distance = 1; distance < FREE_TO_PARK; distance++) begin
      expect_woken(204 + distance, REASON_SPURIOUS, $sformatf("park %0d cycles behind a flush", distance));
    end
    expect_waiting(204 + FREE_TO_PARK, "park behind a flush that has landed");

    // ---------------------------------------------------------------- lookups back to back
    fill_set(55, 210, tag);
    idle(4);
    for (int w = 0; w < WAYS; w++) begin
      issue(feed_word::store(55, tag, w, 1'b0, 64'd0));
    end
    idle(2);
    expect_waiting(210 + WAYS - 1, "last way keeps its value");
    issue(feed_word::write(55, tag, '1, feed_word::place_word('0, WAYS - 1, 1'b0, 64'd1), 1'b0));
    drain();
    for (int w = 0; w < WAYS - 1; w++) begin
      expect_woken(210 + w, REASON_WRITE, "value-lost way, back-to-back lookups");
    end
    expect_woken(210 + WAYS - 1, REASON_WRITE, "last way, full write with EQ true");

    check_balance("hazards");
  endtask

  // ================================================================ timeout test
  longint tick_cycles [$];

  task automatic tick_now();
    next_tick = 1'b1;
    tick_cycles.push_back(cycle);
  endtask

  task automatic busy_feed(int cycles, int s);
    repeat (cycles) begin
      issue(feed_word::write(s, PTAG_W'($urandom), $urandom, feed_word::random_data(), $urandom_range(1)));
    end
  endtask

  // An idle feed gives a timeout operation to one expired set in every
  // cycle, so the sets' wakes must fill consecutive cycles, one set each.
  task automatic expect_back_to_back(int first_warp, int sets, string what);
    longint first;
    longint last;
    longint at;
    bit     taken [longint];

    first = woken_cycle[first_warp];
    last = first;
    for (int k = 0; k < sets; k++) begin
      at = woken_cycle[first_warp + WAYS * k];
      for (int w = 1; w < WAYS; w++) begin
        if (woken_cycle[first_warp + WAYS * k + w] != at) begin
          fail($sformatf("%s: warps %0d and %0d of one set woke in cycles %0d and %0d", what,
                         first_warp + WAYS * k, first_warp + WAYS * k + w, at, woken_cycle[first_warp + WAYS * k + w]));
        end
      end
      if (taken.exists(at)) begin
        fail($sformatf("%s: two sets woke in cycle %0d", what, at));
      end
      taken[at] = 1'b1;
      first = at < first ? at : first;
      last = at > last ? at : last;
    end
    if (last - first != sets - 1) begin
      fail($sformatf("%s: %0d expired sets took %0d cycles of an idle feed", what, sets, last - first + 1));
    end
  endtask

  task automatic test_timeout();
    int     timeouts [5];
    longint free_cycle;
    int     served;
    int     worst;

    idle(4);
    timeouts = '{1, 2, 3, 5, 0};

    // ---------------------------------------------------------------- counts with a quiet feed
    foreach (timeouts[i]) begin
      issue(feed_word::park(i, 23'h4000 + 23'(i), 1 + i, PRED_EQ, 1'b0, 0, 64'd1, timeouts[i]));
    end
    idle(10);
    for (int t = 1; t <= 6; t++) begin
      tick_now();
      idle(19);
      foreach (timeouts[i]) begin
        if (timeouts[i] != 0 && t == timeouts[i]) begin
          expect_woken(1 + i, REASON_TIMEOUT, $sformatf("timeout %0d after tick %0d", timeouts[i], t));
          if (woken_cycle[1 + i] - tick_cycles[t - 1] > 16) begin
            fail($sformatf("timeout %0d woke %0d cycles after its tick", timeouts[i],
                           woken_cycle[1 + i] - tick_cycles[t - 1]));
          end
        end else if (timeouts[i] == 0 || t < timeouts[i]) begin
          expect_waiting(1 + i, $sformatf("timeout %0d after tick %0d", timeouts[i], t));
        end
      end
    end

    // ---------------------------------------------------------------- expiry under a full feed
    issue(feed_word::park(8, 23'h4100, 20, PRED_EQ, 1'b0, 0, 64'd1, 1));
    issue(feed_word::park(9, 23'h4101, 21, PRED_EQ, 1'b0, 0, 64'd1, 1));
    issue(feed_word::park(9, 23'h4102, 22, PRED_EQ, 1'b0, 1, 64'd1, 2));
    busy_feed(6, BUSY_SET);
    tick_now();
    busy_feed(30, BUSY_SET);
    expect_waiting(20, "expired with no free feed cycle");
    expect_waiting(21, "expired with no free feed cycle");
    advance();
    free_cycle = cycle - 1;
    busy_feed(16, BUSY_SET);
    advance();
    busy_feed(16, BUSY_SET);
    served = woken_count[20] + woken_count[21];
    if (served != 1 && served != 2) begin
      fail($sformatf("two free cycles served %0d of the two expired sets", served));
    end
    if (woken_cycle[20] != free_cycle + WAKE_DELAY && woken_cycle[21] != free_cycle + WAKE_DELAY) begin
      fail("the first free cycle under load started no timeout operation");
    end
    expect_woken(20, REASON_TIMEOUT, "expiry served in a free cycle");
    expect_woken(21, REASON_TIMEOUT, "expiry served in a free cycle");
    expect_waiting(22, "second way of the set has one more epoch");
    tick_now();
    idle(20);
    expect_woken(22, REASON_TIMEOUT, "timeout 2");

    // ---------------------------------------------------------------- removal and lookup racing a timeout
    issue(feed_word::park(10, 23'h4200, 30, PRED_EQ, 1'b0, 0, 64'd1, 1));
    issue(feed_word::park(11, 23'h4201, 31, PRED_EQ, 1'b0, 0, 64'd1, 1));
    issue(feed_word::park(12, 23'h4202, 32, PRED_EQ, 1'b0, 0, 64'd1, 1));
    busy_feed(6, BUSY_SET);
    tick_now();
    busy_feed(10, BUSY_SET);
    issue(feed_word::remove(10, 30));
    advance();
    issue(feed_word::remove(11, 31));
    issue(feed_word::store(12, 23'h4202, 0, 1'b0, 64'd1));
    busy_feed(12, BUSY_SET);
    idle(30);
    expect_woken(30, REASON_REMOVED, "removal ahead of the free cycle");
    if (woken_count[31] != 1 || woken_count[32] != 1) begin
      fail("removal or lookup racing a timeout gave other than one wake");
    end

    // ---------------------------------------------------------------- many expiries at once
    for (int s = 16; s < 32; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        issue(feed_word::park(s, 23'h4300 + 23'(s), 64 + 4 * (s - 16) + w, PRED_EQ, 1'b0, w, 64'd1, 1));
      end
    end
    idle(6);
    tick_now();
    idle(20 * 8);
    for (int i = 64; i < 128; i++) begin
      expect_woken(i, REASON_TIMEOUT, "burst of expiries");
    end
    worst = 0;
    for (int i = 64; i < 128; i++) begin
      if (woken_cycle[i] - tick_cycles[$] > worst) begin
        worst = int'(woken_cycle[i] - tick_cycles[$]);
      end
    end
    $display("FIGURE timeout_burst_cycles %0d", worst);
    expect_back_to_back(64, 16, "burst of expiries");

    // ---------------------------------------------------------------- ticks racing a park
    for (int distance = -2; distance <= 2; distance++) begin
      if (distance <= 0) begin
        tick_now();
        idle(-distance);
        issue(feed_word::park(35 + distance, 23'h4400, 142 + distance, PRED_EQ, 1'b0, 0, 64'd1, 2));
      end else begin
        issue(feed_word::park(35 + distance, 23'h4400, 142 + distance, PRED_EQ, 1'b0, 0, 64'd1, 2));
        idle(distance - 1);
        tick_now();
        advance();
      end
      idle(8);
    end
    tick_now();
    idle(20);
    tick_now();
    idle(20);
    for (int i = 140; i <= 144; i++) begin
      expect_woken(i, REASON_TIMEOUT, "ticks racing a park");
    end

    // ---------------------------------------------------------------- longest timeout
    issue(feed_word::park(40, 23'h4500, 150, PRED_EQ, 1'b0, 0, 64'd1, 31));
    issue(feed_word::park(41, 23'h4501, 151, PRED_EQ, 1'b0, 0, 64'd1, 0));
    idle(6);
    for (int t = 1; t <= 31; t++) begin
      tick_now();
      idle(7);
      if (t == 30) begin
        expect_waiting(150, "timeout 31 after 30 ticks");
      end
    end
    idle(10);
    expect_woken(150, REASON_TIMEOUT, "timeout 31");
    expect_waiting(151, "timeout 0 never expires");

    // ---------------------------------------------------------------- BIST exit clears an expiry
    issue(feed_word::park(42, 23'h4600, 160, PRED_EQ, 1'b0, 0, 64'd1, 1));
    busy_feed(6, BUSY_SET);
    tick_now();
    busy_feed(12, BUSY_SET);
    next_bist.exit = 1'b1;
    busy_feed(8, BUSY_SET);
    idle(30);
    expect_waiting(160, "expired way cleared by bist_exit");
    forget_waiters();

    check_balance("timeout");
  endtask

  // ================================================================ BIST tests
  task automatic test_bist();
    logic [PTAG_W-1:0] tag;

    idle(4);
    tag = 23'h3c3c3;
    issue(feed_word::park(1, tag, 1, PRED_EQ, 1'b0, 0, 64'd1, 0));
    issue(feed_word::park(2, tag, 2, PRED_NE, 1'b1, 4, 64'd1, 0));
    issue(feed_word::park(2, 23'd0, 3, PRED_EQ, 1'b0, 0, 64'd0, 0));
    idle(6);

    // ---------------------------------------------------------------- March C-
    enter_bist();
    march();
    idle(6);

    // ---------------------------------------------------------------- compare, clear and compare enable
    bist_read(5, 1'b1, 1'b1);
    idle(6);
    bist_clear();
    idle(6);
    bist_read(6, 1'b1, 1'b0);
    idle(6);
    bist_write(6, 1'b1);
    bist_read(6, 1'b1, 1'b1);
    bist_read(7, 1'b0, 1'b1);
    bist_read(6, 1'b0, 1'b1);
    idle(6);
    bist_clear();
    idle(6);

    // ---------------------------------------------------------------- chip enable and held read data
    bist_read(10, 1'b0, 1'b1);
    bist_access(1'b0, 1'b1, 10, 1'b1, 1'b1, 1'b0);
    bist_access(1'b0, 1'b0, 11, 1'b1, 1'b1, 1'b0);
    bist_write(12, 1'b1);
    bist_access(1'b0, 1'b0, 13, 1'b0, 1'b1, 1'b0);
    bist_read(12, 1'b1, 1'b1);
    bist_access(1'b0, 1'b0, 10, 1'b0, 1'b1, 1'b1);
    bist_access(1'b0, 1'b1, 10, 1'b1, 1'b1, 1'b1);
    bist_read(10, 1'b0, 1'b1);
    idle(6);
    leave_bist();

    // ---------------------------------------------------------------- state after the exit
    issue(feed_word::write(1, tag, '1, '0, 1'b1));
    issue(feed_word::write(2, tag, '1, '0, 1'b1));
    issue(feed_word::write(2, 23'd0, '1, '0, 1'b1));
    drain();
    for (int i = 1; i <= 3; i++) begin
      expect_waiting(i, "waiter cleared by bist_exit");
    end
    issue(feed_word::park(1, tag, 4, PRED_EQ, 1'b0, 3, 64'h5555_aaaa, 0));
    issue(feed_word::park(1, tag, 5, PRED_EQ, 1'b1, 6, 64'h0123_4567_89ab_cdef, 0));
    idle(3);
    issue(feed_word::store(1, tag, 6, 1'b1, 64'h0123_4567_89ab_cdef));
    drain();
    expect_woken(5, REASON_WRITE, "park and write after BIST");
    expect_waiting(4, "untouched waiter after BIST");
    check_balance("bist");

    // ---------------------------------------------------------------- compare of one differing bit
    collar_walk();
  endtask

  // Parks write tag and record words that differ from the BIST expectation
  // in one bit, so each bit of the collars' compare trees must set its fail
  // flag alone. Tag bits 0 to 26 are read against ones, the valid bit and the
  // record bits against zeros. The pad of the record word and the value
  // word's repeated lanes cannot hold a single differing bit.
  localparam int TAG_BITS     = 28;
  localparam int RECORD_BITS  = 13;
  localparam int RECORD_FIRST = TAG_BITS;

  task automatic collar_read(int addr, bit expected, logic [BANK_MACROS-1:0] mismatch);
    next_bist.ce = 1'b1;
    next_bist.we = 1'b0;
    next_bist.addr = SET_W'(addr);
    next_bist.cmp = 1'b1;
    next_bist.exp = expected;
    next_mismatch = mismatch;
    output_known = 1'b0;
    advance();
    idle(4);
    bist_clear();
    idle(4);
  endtask

  task automatic collar_walk();
    feed_t             feed;
    logic [PTAG_W-1:0] tag;
    logic [2:0]        offset;
    bit                wide;
    bit                top;

    // ---------------------------------------------------------------- tag words
    for (int b = 0; b < TAG_BITS; b++) begin
      top = b == TAG_BITS - 1;
      tag = top ? '0 : '1;
      offset = top ? '0 : '1;
      wide = !top;
      if (b == 0) begin
        wide = 1'b0;
      end else if (b <= OFFSET_W) begin
        offset[b - 1] = 1'b0;
      end else if (!top) begin
        tag[b - OFFSET_W - 1] = 1'b0;
      end
      for (int w = 0; w < WAYS; w++) begin
        feed = feed_word::park(b, tag, top ? 0 : WAYS * b + w, PRED_EQ, wide, offset, top ? '0 : '1, 0);
        feed.data[PF_SPACE] = 1'b0;
        issue(feed);
      end
    end

    // ---------------------------------------------------------------- record words
    for (int b = 0; b < RECORD_BITS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        feed = feed_word::park(RECORD_FIRST + b, PTAG_W'($urandom), b < WARP_W ? 1 << b : 0, PRED_W'(0), 1'($urandom),
                               $urandom_range(7), '0, 0);
        if (b >= WARP_W && b < WARP_W + PRED_W) begin
          feed.data[PF_PRED + b - WARP_W] = 1'b1;
        end
        feed.data[PF_SPACE] = b == RECORD_BITS - 1;
        issue(feed);
      end
    end
    idle(6);

    // ---------------------------------------------------------------- reads against the single bit
    // Macros 0 to 3 hold the tags, 4 to 7 the records and 8 the values.
    enter_bist();
    for (int b = 0; b < TAG_BITS - 1; b++) begin
      collar_read(b, 1'b1, 9'h0ff);
    end
    collar_read(TAG_BITS - 1, 1'b0, 9'h00f);
    for (int b = 0; b < RECORD_BITS; b++) begin
      collar_read(RECORD_FIRST + b, 1'b0, 9'h0ff);
    end
    leave_bist();
  endtask

  task automatic test_bist_fault();
    if (fault_macro < 0 || fault_macro >= BANK_MACROS || !macro_present(fault_macro)) begin
      fail($sformatf("+fault_macro=%0d names no macro of this bank", fault_macro));
    end
    idle(4);
    enter_bist();
    march();
    idle(6);
    if (fault_first_expected < 0 || fail_first_seen[fault_macro] < 0) begin
      fail($sformatf("stuck bit in macro %0d was not reported", fault_macro));
    end
    bist_clear();
    idle(6);
    bist_read(9, 1'b0, 1'b1);
    bist_read(9, 1'b1, 1'b1);
    idle(6);
    leave_bist();
    $display("FIGURE bist_fail_latency %0d", fail_first_seen[fault_macro] - fault_first_expected);
  endtask

  // ================================================================ sweep of every set and way
  task automatic fill_all(int timeout_base, bit spread);
    int timeout;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        timeout = spread ? 1 + (WAYS * s + w) % 31 : timeout_base;
        issue(feed_word::park(s, PTAG_W'(23'h1000 + 23'(s)), WAYS * s + w, PRED_EQ, 1'b0, 2 * w, 64'd1, timeout));
      end
    end
    idle(6);
  endtask

  task automatic test_sweep();
    logic [PTAG_W-1:0] tag;
    int                target;

    idle(4);

    // ---------------------------------------------------------------- full counters in every way
    fill_all(31, 1'b0);
    for (int t = 1; t < 31; t++) begin
      tick_now();
      idle(3);
    end
    for (int i = 0; i < SETS * WAYS; i++) begin
      expect_waiting(i, "timeout 31 after 30 ticks");
    end
    tick_now();
    idle(SETS * 6);
    for (int i = 0; i < SETS * WAYS; i++) begin
      expect_woken(i, REASON_TIMEOUT, "timeout 31 in every way");
    end
    expect_back_to_back(0, SETS, "timeout 31 in every way");

    // ---------------------------------------------------------------- timeout 0 in every way
    fill_all(0, 1'b0);
    for (int t = 0; t < 34; t++) begin
      tick_now();
      idle(3);
    end
    idle(10);
    for (int i = 0; i < SETS * WAYS; i++) begin
      expect_waiting(i, "timeout 0 in every way");
    end
    flush_sets(0, SETS);

    // ---------------------------------------------------------------- a different timeout in every way
    fill_all(0, 1'b1);
    for (int t = 1; t <= 31; t++) begin
      tick_now();
      idle(48);
      for (int i = 0; i < SETS * WAYS; i++) begin
        if (1 + i % 31 == t) begin
          expect_woken(i, REASON_TIMEOUT, $sformatf("timeout %0d", t));
        end else if (1 + i % 31 > t) begin
          expect_waiting(i, $sformatf("timeout %0d after tick %0d", 1 + i % 31, t));
        end
      end
    end

    // ---------------------------------------------------------------- full sets and each single free way
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int s = 0; s < SETS / 2; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), WAYS * s + w, PRED_EQ, 1'b0, w, 64'd1, 0));
          end
        end
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 128 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
        end
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::remove(SETS / 2 * half + s, WAYS * s + way));
        end
        // The second park follows in the next cycle, so it finds the set
        // full through the way choice of the park ahead of it.
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 160 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 192 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
        end
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 224 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
        end
        drain();
        for (int s = 0; s < SETS / 2; s++) begin
          expect_woken(128 + s, REASON_SPURIOUS, "park on a full set");
          expect_woken(WAYS * s + way, REASON_REMOVED, "removal of one way");
          expect_waiting(160 + s, $sformatf("park into the only free way %0d", way));
          expect_woken(192 + s, REASON_SPURIOUS, "park right behind the refill");
          expect_woken(224 + s, REASON_SPURIOUS, "park on a refilled set");
        end
        flush_sets(SETS / 2 * half, SETS / 2);
      end
    end

    // ---------------------------------------------------------------- two free ways and parks back to back
    // The first park takes the lower free way and leaves the upper one as
    // the only choice for the park right behind it.
    for (int upper = 1; upper < WAYS; upper++) begin
      for (int half = 0; half < 2; half++) begin
        for (int s = 0; s < SETS / 2; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), WAYS * s + w, PRED_EQ, 1'b0, w, 64'd1, 0));
          end
        end
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::remove(SETS / 2 * half + s, WAYS * s + upper - 1));
          issue(feed_word::remove(SETS / 2 * half + s, WAYS * s + upper));
        end
        for (int s = 0; s < SETS / 2; s++) begin
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 128 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 160 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
          issue(feed_word::park(SETS / 2 * half + s, PTAG_W'($urandom), 192 + s, PRED_EQ, 1'b0, 0, 64'd1, 0));
        end
        drain();
        for (int s = 0; s < SETS / 2; s++) begin
          expect_woken(WAYS * s + upper - 1, REASON_REMOVED, "removal of the lower way");
          expect_woken(WAYS * s + upper, REASON_REMOVED, "removal of the upper way");
          expect_waiting(128 + s, $sformatf("park into free way %0d of two", upper - 1));
          expect_waiting(160 + s, $sformatf("park right behind into free way %0d", upper));
          expect_woken(192 + s, REASON_SPURIOUS, "third park back to back");
        end
        flush_sets(SETS / 2 * half, SETS / 2);
      end
    end

    // ---------------------------------------------------------------- one exact waiter in every way of every set
    // The waiter parks last into the way that a removal freed, so it alone
    // keeps its value and the other three are value-lost.
    for (int round = 0; round < WAYS; round++) begin
      for (int s = 0; s < SETS; s++) begin
        tag = PTAG_W'($urandom);
        target = (s + round) % WAYS;
        for (int w = 0; w < WAYS; w++) begin
          issue(feed_word::park(s, tag, WAYS * s + w, PRED_EQ, w[0], 2 * w, 64'h0123_4567_0000_0000 | 64'(s), 0));
        end
        issue(feed_word::remove(s, WAYS * s + target));
        idle(FREE_TO_PARK);
        issue(feed_word::park(s, tag, WAYS * s + target, PRED_EQ, target[0], 2 * target,
                              64'h0123_4567_0000_0000 | 64'(s), 0));
        issue(feed_word::store(s, tag, 2 * target, target[0], 64'h0123_4567_0000_0001 | 64'(s)));
        issue(feed_word::write(s, tag, '1, feed_word::place_word('1, 2 * target, target[0],
                                                                 64'h0123_4567_0000_0000 | 64'(s)), 1'b0));
      end
      drain();
      for (int i = 0; i < SETS * WAYS; i++) begin
        expect_woken(i, REASON_WRITE, i % WAYS == (i / WAYS + round) % WAYS ? "exact waiter, EQ true after EQ false"
                                                                           : "value-lost waiter, full write");
      end
    end

    check_balance("sweep");
  endtask

  // ================================================================ random traffic
  int tick_gap;
  int cycles_to_run;

  task automatic random_traffic(int cycles);
    int phase;
    int next_tick_at;

    next_tick_at = tick_gap;
    phase = 0;
    for (int i = 0; i < cycles; i++) begin
      if (i % 400 == 0) begin
        phase = $urandom_range(3);
      end
      if (i >= next_tick_at) begin
        tick_now();
        next_tick_at = i + $urandom_range(tick_gap / 2, tick_gap);
      end
      case (phase)
        0:       issue($urandom_range(9) == 0 ? feed_word::idle() : traffic.next_op());
        1:       issue($urandom_range(15) == 0 ? feed_word::idle() : traffic.next_op());
        2:       issue($urandom_range(2) == 0 ? feed_word::idle() : traffic.next_op());
        default: issue(traffic.next_op());
      endcase
    end
  endtask

  task automatic setup_random(int sets);
    tick_gap = 60;
    cycles_to_run = 30000;
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("tick_gap=%d", tick_gap));
    void'($value$plusargs("cycles=%d", cycles_to_run));
    traffic.choose_sets(sets);
    watchdog = cycles_to_run + 20000;
  endtask

  task automatic test_random();
    setup_random(8);
    bist_noise = 1'b1;
    idle(4);
    random_traffic(cycles_to_run);
    idle(20);
    check_balance("random");
    $display("FIGURE timeout_service_slots %0d", model.worst_service);
  endtask

  // ================================================================ reset test
  logic [PTAG_W-1:0] cleared_tag;

  // Resets with wakes in every pipeline stage, an expired waiter waiting for a
  // free cycle and every fail flag set.
  task automatic loaded_reset(int cycles);
    // BIST mode may only rise with no waiter left, as after BIST entry's
    // flushes, or a timeout operation could read the macros through the
    // collars.
    flush_sets(0, SETS);
    enter_bist();
    bist_write(0, 1'b0);
    bist_read(0, 1'b1, 1'b1);
    idle(6);
    next_bist.mode = 1'b0;
    idle(2);

    flush_sets(0, SETS);
    cleared_tag = PTAG_W'($urandom);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        issue(feed_word::park(traffic.set_pool[s], cleared_tag, traffic.free_warp(), PRED_EQ, 1'b0, w, 64'd1,
                              s == 0 ? 1 : 0));
      end
    end
    busy_feed(4, traffic.set_pool[4]);
    tick_now();
    busy_feed(8, traffic.set_pool[4]);
    for (int s = 0; s < 4; s++) begin
      issue(feed_word::flush(traffic.set_pool[s]));
    end
    pulse_reset(cycles);
  endtask

  task automatic test_reset();
    setup_random(6);
    tick_gap = 30;
    idle(4);

    // ---------------------------------------------------------------- reset mid-traffic, then an operation at once
    random_traffic(300);
    loaded_reset(6);
    issue(feed_word::write(traffic.set_pool[1], cleared_tag, '1, '0, 1'b1));
    issue(feed_word::park(traffic.set_pool[0], 23'h5001, 251, PRED_EQ, 1'b0, 1, 64'd1, 0));
    issue(feed_word::store(traffic.set_pool[0], 23'h5001, 1, 1'b0, 64'd1));
    drain();
    expect_woken(251, REASON_WRITE, "operation right after reset");

    // ---------------------------------------------------------------- one-cycle reset
    random_traffic(300);
    loaded_reset(1);
    issue(feed_word::park(traffic.set_pool[2], 23'h5002, 252, PRED_NE, 1'b1, 2, 64'd0, 0));
    random_traffic(300);
    idle(20);
    check_balance("reset");
  endtask

  // ================================================================ main
  initial begin
    next_rst_n = 1'b0;
    idle(8);
    next_rst_n = 1'b1;
    advance();

    case (test_name)
      "directed":   test_directed();
      "hazards":    test_hazards();
      "timeout":    test_timeout();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "random":     test_random();
      "reset":      test_reset();
      "sweep":      test_sweep();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase
    drain();
    verdict();
  end

endmodule
