// ============================================================================
// wam_top_tb.sv: self-checking testbench of wam_top
// ============================================================================

`timescale 1ns/1ps

module wam_top_tb;

  import wam_pkg::*;
  import wam_model_pkg::*;

  // ============================================================================
  // Settings
  // ============================================================================

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RESET_HCLK      = 8;
  localparam int GRACE           = 6;
  localparam int READY_WAIT      = 10;
  localparam int OKAY_WAITS_MIN  = 4;
  localparam int OKAY_WAITS_MAX  = 8;

  // Wake bounds widen under contention. A contended write can wait in its
  // one-entry queue or overflow it, and is then served by the flush of its set,
  // which gets at least one feed cycle in 16. Directed runs flush one set at a
  // time, and random runs can mark up to 16 sets of a bank.
  localparam int SLACK_DIRECTED  = 64;
  localparam int SLACK_RANDOM    = 256;

  // BIST under full load: a bank's 64 flushes take at most 128 cycles, and
  // the last flush wake then needs the snoop-to-wake bound. The margin covers
  // the hold's way to the banks and requests accepted before it.
  localparam int HAMMER_SET      = 63;
  localparam int FLUSH_WAKE_LAST = 2 * SETS + WAKE_BOUND + 16;

  string  test_name;
  bit     trace;
  int     seed;
  int     ways;
  int     hclk_ppm;
  real    clk_period;
  real    hclk_period;

  // ============================================================================
  // Clocks and pins
  // ============================================================================

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic         snp_valid   [SMS];
  logic         snp_atomic  [SMS];
  logic [17:0]  snp_sector  [SMS];
  logic [31:0]  snp_mask    [SMS];
  logic [255:0] snp_data    [SMS];
  logic         park_valid  [SMS];
  logic         park_ready  [SMS];
  logic [1:0]   park_op     [SMS];
  logic [5:0]   park_warp   [SMS];
  logic         park_space  [SMS];
  logic         park_width  [SMS];
  logic [3:0]   park_pred   [SMS];
  logic [46:0]  park_addr   [SMS];
  logic [63:0]  park_value  [SMS];
  logic [4:0]   park_timeout[SMS];
  logic [3:0]   wake_valid  [SMS];
  logic [23:0]  wake_warp   [SMS];
  logic [7:0]   wake_reason [SMS];
  logic [3:0]   wake_credit [SMS];

  logic         l2_in_valid;
  logic [3:0]   l2_in_op;
  logic [1:0]   l2_in_sm;
  logic [12:0]  l2_in_id;
  logic [43:0]  l2_in_sector;
  logic [31:0]  l2_in_mask;
  logic [255:0] l2_in_data;
  logic         l2_out_valid;
  logic [3:0]   l2_out_op;
  logic [1:0]   l2_out_sm;
  logic [12:0]  l2_out_id;
  logic [43:0]  l2_out_sector;
  logic [31:0]  l2_out_mask;
  logic [255:0] l2_out_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));

    // A few hundred ppm on hclk lets its edges drift across every phase of clk.
    hclk_ppm = 0;
    void'($value$plusargs("hclk_ppm=%d", hclk_ppm));
    hclk_period = 2.5 * clk_period * (1.0 + hclk_ppm / 1.0e6);
    clk  = 1'b0;
    hclk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(clk_period * 0.37);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // ============================================================================
  // Design
  // ============================================================================

  `define WAM_SM_PORTS(K) \
    .sm``K``_snp_valid    (snp_valid[K]),    \
    .sm``K``_snp_atomic   (snp_atomic[K]),   \
    .sm``K``_snp_sector   (snp_sector[K]),   \
    .sm``K``_snp_mask     (snp_mask[K]),     \
    .sm``K``_snp_data     (snp_data[K]),     \
    .sm``K``_park_valid   (park_valid[K]),   \
    .sm``K``_park_ready   (park_ready[K]),   \
    .sm``K``_park_op      (park_op[K]),      \
    .sm``K``_park_warp    (park_warp[K]),    \
    .sm``K``_park_space   (park_space[K]),   \
    .sm``K``_park_width   (park_width[K]),   \
    .sm``K``_park_pred    (park_pred[K]),    \
    .sm``K``_park_addr    (park_addr[K]),    \
    .sm``K``_park_value   (park_value[K]),   \
    .sm``K``_park_timeout (park_timeout[K]), \
    .sm``K``_wake_valid   (wake_valid[K]),   \
    .sm``K``_wake_warp    (wake_warp[K]),    \
    .sm``K``_wake_reason  (wake_reason[K]),  \
    .sm``K``_wake_credit  (wake_credit[K]),

  wam_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    `WAM_SM_PORTS(0)
    `WAM_SM_PORTS(1)
    `WAM_SM_PORTS(2)
    `WAM_SM_PORTS(3)
    .l2_in_valid   (l2_in_valid),
    .l2_in_op      (l2_in_op),
    .l2_in_sm      (l2_in_sm),
    .l2_in_id      (l2_in_id),
    .l2_in_sector  (l2_in_sector),
    .l2_in_mask    (l2_in_mask),
    .l2_in_data    (l2_in_data),
    .l2_out_valid  (l2_out_valid),
    .l2_out_op     (l2_out_op),
    .l2_out_sm     (l2_out_sm),
    .l2_out_id     (l2_out_id),
    .l2_out_sector (l2_out_sector),
    .l2_out_mask   (l2_out_mask),
    .l2_out_data   (l2_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  `undef WAM_SM_PORTS

  wam_top_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ============================================================================
  // Model and bench state
  // ============================================================================

  wam_scoreboard   model;
  wam_random       rng;

  longint          cycle;
  event            cycle_start;

  // ---------------------------------------------------------------- staged inputs
  bit              stage_snp      [SMS];
  bit              stage_atomic   [SMS];
  logic [17:0]     stage_sector   [SMS];
  logic [31:0]     stage_mask     [SMS];
  logic [255:0]    stage_data     [SMS];
  bit              stage_l2;
  logic [3:0]      stage_l2_op;
  logic [43:0]     stage_l2_sector;
  logic [31:0]     stage_l2_mask;
  logic [255:0]    stage_l2_data;
  logic [351:0]    l2_driven      [4];

  // ---------------------------------------------------------------- park drivers
  wam_park_request park_queue     [SMS][$];
  wam_park_request park_current   [SMS];
  longint          park_last_accept[SMS];
  longint          ready_first     [SMS];
  longint          park_valid_since[SMS];

  // ---------------------------------------------------------------- credit returns
  longint          credit_due     [SMS][$];
  bit              credit_hold    [SMS];
  int              credit_delay   [SMS];
  int              credit_extra   [SMS];

  // ---------------------------------------------------------------- wakes seen by the tests
  int              wake_log_warp  [$];
  longint          wake_log_cycle [$];
  bit              wake_log_on;

  // ---------------------------------------------------------------- reset and BIST tracking
  longint          rst_low_since;
  longint          rst_high_since;
  bit              rst_seen_low;
  bit              bist_window;
  bit              bist_pending;
  longint          bist_ready_low;
  longint          bist_ready_high;

  // ---------------------------------------------------------------- traffic
  bit              traffic_on;
  int              traffic_write_pct;
  int              traffic_l2_pct;
  int              traffic_park_pct;
  int              traffic_remove_pct;
  int              traffic_burst_pct;
  int              burst_left;
  int              burst_bank;
  longint          events_sent;
  longint          reread_cycle   [WARPS];
  bit              hammer_on;
  longint          hammer_start;

  int              bench_failures;

  function automatic void fail(string message);
    bench_failures++;
    if (bench_failures <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ============================================================================
  // Drivers (falling edge of clk)
  // ============================================================================

  always @(negedge clk) begin
    logic [255:0] noise;

    // ---------------------------------------------------------------- snoop ports
    for (int k = 0; k < SMS; k++) begin
      noise = rng.wide();
      if (stage_snp[k]) begin
        snp_valid[k]  = 1'b1;
        snp_atomic[k] = stage_atomic[k];
        snp_sector[k] = stage_sector[k];
        snp_mask[k]   = stage_mask[k];
        snp_data[k]   = stage_data[k];
        stage_snp[k]  = 1'b0;
      end else begin
        snp_valid[k]  = 1'b0;
        snp_atomic[k] = noise[0];
        snp_sector[k] = noise[18:1];
        snp_mask[k]   = noise[63:32];
        snp_data[k]   = {noise[127:0], noise[255:128]};
      end
    end

    // ---------------------------------------------------------------- park ports
    for (int k = 0; k < SMS; k++) begin
      if (park_current[k] == null && park_queue[k].size() > 0) park_current[k] = park_queue[k].pop_front();
      noise = rng.wide();
      if (park_current[k] != null) begin
        park_valid[k]   = 1'b1;
        park_op[k]      = park_current[k].op;
        park_warp[k]    = park_current[k].warp;
        if (park_current[k].op == PARK_OP_PARK) begin
          park_space[k]   = park_current[k].space;
          park_width[k]   = park_current[k].width;
          park_pred[k]    = park_current[k].pred;
          park_addr[k]    = park_current[k].addr;
          park_value[k]   = park_current[k].value;
          park_timeout[k] = park_current[k].timeout;
        end else begin
          park_space[k]   = noise[0];
          park_width[k]   = noise[1];
          park_pred[k]    = noise[5:2];
          park_addr[k]    = noise[52:6];
          park_value[k]   = noise[127:64];
          park_timeout[k] = noise[132:128];
        end
      end else begin
        park_valid[k]   = 1'b0;
        park_op[k]      = noise[1:0];
        park_warp[k]    = noise[7:2];
        park_space[k]   = noise[8];
        park_width[k]   = noise[9];
        park_pred[k]    = noise[13:10];
        park_addr[k]    = noise[60:14];
        park_value[k]   = noise[127:64];
        park_timeout[k] = noise[132:128];
      end
    end

    // ---------------------------------------------------------------- credits
    for (int k = 0; k < SMS; k++) begin
      int         count;
      logic [3:0] bits;
      count = 0;
      if (!credit_hold[k]) begin
        while (count < WAKE_LANES && credit_due[k].size() > 0 && credit_due[k][0] <= cycle) begin
          void'(credit_due[k].pop_front());
          count++;
        end
      end
      while (count < WAKE_LANES && credit_extra[k] > 0) begin
        credit_extra[k]--;
        count++;
      end
      bits = 4'b0000;
      while ($countones(bits) < count) bits[rng.below(4)] = 1'b1;
      wake_credit[k] = bits;
    end

    // ---------------------------------------------------------------- L2 channel
    noise = rng.wide();
    if (stage_l2) begin
      l2_in_valid  = 1'b1;
      l2_in_op     = stage_l2_op;
      l2_in_sector = stage_l2_sector;
      l2_in_mask   = stage_l2_mask;
      l2_in_data   = stage_l2_data;
      stage_l2     = 1'b0;
    end else begin
      l2_in_valid  = 1'b0;
      l2_in_op     = noise[3:0];
      l2_in_sector = noise[47:4];
      l2_in_mask   = noise[79:48];
      l2_in_data   = rng.wide();
    end
    l2_in_sm = noise[81:80];
    l2_in_id = noise[94:82];
    l2_driven[cycle & 3] = {l2_in_valid, l2_in_op, l2_in_sm, l2_in_id, l2_in_sector, l2_in_mask, l2_in_data};

    scan_in = {noise[SCAN_CHAINS+99:100]};
  end

  // ============================================================================
  // Monitor (rising edge of clk)
  // ============================================================================

  always @(posedge clk) begin
    wam_event     snoops[$];
    wam_event     l2_event;
    wam_event     e;
    bit           reset_acted;
    bit           reset_low;
    logic [351:0] l2_seen;

    snoops.delete();

    // ---------------------------------------------------------------- core reset
    reset_low = (rst_n !== 1'b1);
    if (reset_low) begin
      if (!rst_seen_low) begin
        rst_seen_low  = 1'b1;
        rst_low_since = cycle;
        model.core_reset(cycle);
        for (int k = 0; k < SMS; k++) begin
          credit_due[k].delete();
          credit_extra[k] = 0;
        end
      end
    end else if (rst_seen_low) begin
      rst_seen_low   = 1'b0;
      rst_high_since = cycle;
      model.core_reset_released(cycle);
    end
    reset_acted = reset_low && cycle >= rst_low_since + (test_mode ? 3 : GRACE);

    // ---------------------------------------------------------------- L2 pass-through
    if (cycle >= 3) begin
      l2_seen = {l2_out_valid, l2_out_op, l2_out_sm, l2_out_id, l2_out_sector, l2_out_mask, l2_out_data};
      if (l2_seen !== l2_driven[(cycle - 2) & 3]) begin
        fail($sformatf("l2_out differs from l2_in two cycles earlier: bits %h", l2_seen ^ l2_driven[(cycle - 2) & 3]));
      end
    end

    // ---------------------------------------------------------------- wake ports
    for (int k = 0; k < SMS; k++) begin
      if ($isunknown(wake_valid[k]) || $isunknown(park_ready[k])) begin
        if (cycle >= rst_low_since + GRACE) fail($sformatf("SM%0d wake_valid or park_ready unknown", k));
      end else if (reset_acted) begin
        if (wake_valid[k] != 0) fail($sformatf("SM%0d wake_valid %b in core reset", k, wake_valid[k]));
        if (park_ready[k]) fail($sformatf("SM%0d park_ready high in core reset", k));
      end else if (!reset_low && cycle > 3) begin
        for (int lane = 0; lane < WAKE_LANES; lane++) begin
          if (wake_valid[k][lane] && $isunknown({wake_warp[k][6*lane +: 6], wake_reason[k][2*lane +: 2]})) begin
            fail($sformatf("SM%0d lane %0d wake fields unknown", k, lane));
          end
        end
        if (trace && (wake_valid[k] != 0 || wake_credit[k] != 0)) begin
          $display("TRACE %0d SM%0d wake valid %b warps %h reasons %h credit %b", cycle, k, wake_valid[k],
                   wake_warp[k], wake_reason[k], wake_credit[k]);
        end
        model.wake_port_cycle(k, wake_valid[k], wake_warp[k], wake_reason[k], wake_credit[k], cycle);
        for (int lane = 0; lane < WAKE_LANES; lane++) begin
          if (wake_valid[k][lane]) begin
            credit_due[k].push_back(cycle + 1 + rng.below(credit_delay[k] + 1));
            if (wake_log_on) begin
              wake_log_warp.push_back(k * 64 + int'(wake_warp[k][6*lane +: 6]));
              wake_log_cycle.push_back(cycle);
            end
          end
        end
      end
    end

    // ---------------------------------------------------------------- start and end of a BIST run
    if (bist_pending && !reset_low) begin
      if (park_ready[0] === 1'b0 && park_ready[1] === 1'b0 && park_ready[2] === 1'b0 && park_ready[3] === 1'b0) begin
        bist_pending   = 1'b0;
        bist_ready_low = cycle;
      end
    end
    if (bist_window && !reset_low) begin
      for (int k = 0; k < SMS; k++) begin
        if (park_ready[k] === 1'b1 && bist_window) begin
          bist_window     = 1'b0;
          bist_ready_high = cycle;
          model.bist_ended(cycle);
        end
      end
    end

    // ---------------------------------------------------------------- park ports
    for (int k = 0; k < SMS; k++) begin
      if (!reset_low && park_ready[k] === 1'b1 && ready_first[k] < rst_high_since) ready_first[k] = cycle;
      if (park_valid[k] && park_ready[k] === 1'b1 && park_current[k] != null) begin
        if (trace) begin
          $display("TRACE %0d SM%0d accept op %0d warp %0d space %0d width %0d pred %0d addr %h value %h timeout %0d",
                   cycle, k, park_current[k].op, park_current[k].warp, park_current[k].space, park_current[k].width,
                   park_current[k].pred, park_current[k].addr, park_current[k].value, park_current[k].timeout);
        end
        if (park_last_accept[k] == cycle - 1) fail($sformatf("SM%0d park port took requests in two cycles in a row",
                                                             k));
        if (bist_window) fail($sformatf("SM%0d park port took a request during BIST", k));
        park_last_accept[k]           = cycle;
        park_current[k].accepted      = 1'b1;
        park_current[k].accept_cycle  = cycle;
        if (!reset_low) model.request_accepted(park_current[k], cycle);
        if (park_current[k].op == PARK_OP_PARK) begin
          reread_cycle[k * 64 + int'(park_current[k].warp)] = cycle + ARM_CYCLES + 1;
        end
        park_current[k]               = null;
        park_valid_since[k]           = -1;
      end else if (park_valid[k] && !reset_low && !bist_window) begin
        if (park_valid_since[k] < 0 || park_valid_since[k] < rst_high_since) park_valid_since[k] = cycle;
        if (cycle - park_valid_since[k] > READY_WAIT && cycle - rst_high_since > 16 &&
            cycle - bist_ready_high > 16) begin
          fail($sformatf("SM%0d park request waited %0d cycles for ready", k, cycle - park_valid_since[k]));
          park_valid_since[k] = cycle;
        end
      end else begin
        park_valid_since[k] = -1;
      end
    end

    // ---------------------------------------------------------------- writes
    for (int k = 0; k < SMS; k++) begin
      if (snp_valid[k]) begin
        e = new(cycle, k, snp_atomic[k], {26'd0, snp_sector[k]}, snp_mask[k], snp_data[k]);
        if (trace) $display("TRACE %0d SM%0d snoop atomic %0d sector %h mask %h data %h", cycle, k, snp_atomic[k],
                            snp_sector[k], snp_mask[k], snp_data[k]);
        snoops.push_back(e);
        events_sent++;
      end
    end
    l2_event = null;
    if (l2_in_valid) begin
      l2_event = new(cycle, L2_SOURCE, l2_in_op != L2_OP_STORE, l2_in_sector, l2_in_mask, l2_in_data);
      if (trace) $display("TRACE %0d L2 op %0d sector %h mask %h data %h", cycle, l2_in_op, l2_in_sector, l2_in_mask,
                          l2_in_data);
      events_sent++;
    end
    model.cycle_events(cycle, snoops, l2_event);
    if (!reset_low) model.check_deadlines(cycle);

    cycle++;
    -> cycle_start;
  end

  // ============================================================================
  // Step and stage helpers
  // ============================================================================

  task automatic wait_time(realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic step(int count = 1);
    repeat (count) @(cycle_start);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_start);
  endtask

  function automatic void stage_snoop(int sm, bit atomic, logic [17:0] sector, logic [31:0] mask,
                                      logic [255:0] data);
    stage_snp[sm]    = 1'b1;
    stage_atomic[sm] = atomic;
    stage_sector[sm] = sector;
    stage_mask[sm]   = mask;
    stage_data[sm]   = data;
  endfunction

  function automatic void stage_l2_write(logic [3:0] op, logic [43:0] sector, logic [31:0] mask,
                                         logic [255:0] data);
    stage_l2        = 1'b1;
    stage_l2_op     = op;
    stage_l2_sector = sector;
    stage_l2_mask   = mask;
    stage_l2_data   = data;
  endfunction

  // Bits of the park port that are ignored carry noise.
  function automatic logic [46:0] shared_addr(logic [17:0] sector, logic [2:0] word, bit width);
    logic [63:0] noise;
    logic [46:0] addr;

    noise      = rng.next();
    addr       = noise[46:0];
    addr[20:3] = sector;
    addr[2:0]  = word;
    if (width) addr[0] = noise[63];
    return addr;
  endfunction

  function automatic logic [46:0] global_addr(logic [43:0] sector, logic [2:0] word, bit width);
    logic [63:0] noise;
    logic [46:0] addr;

    noise = rng.next();
    addr  = {sector, word};
    if (width) addr[0] = noise[0];
    return addr;
  endfunction

  function automatic logic [17:0] shared_sector(int bank, int set, int upper);
    return {10'(upper), 6'(set), 2'(bank)};
  endfunction

  function automatic logic [43:0] global_sector(int bank, int set, int upper);
    return {36'(upper), 6'(set), 2'(bank)};
  endfunction

  function automatic wam_park_request park_request(int sm, int warp, bit space, bit width, logic [3:0] pred,
                                                   logic [46:0] addr, logic [63:0] value, int timeout);
    wam_park_request request;
    logic [63:0]     noise;

    request         = new(sm, PARK_OP_PARK, 6'(warp));
    request.space   = space;
    request.width   = width;
    request.pred    = pred;
    request.addr    = addr;
    noise           = rng.next();
    request.value   = width ? value : {noise[63:32], value[31:0]};
    request.timeout = 5'(timeout);
    return request;
  endfunction

  function automatic wam_park_request park_shared(int sm, int warp, bit width, logic [3:0] pred, logic [17:0] sector,
                                                  logic [2:0] word, logic [63:0] value, int timeout = 0);
    wam_park_request request;

    request = park_request(sm, warp, 1'b1, width, pred, shared_addr(sector, word, width), value, timeout);
    park_queue[sm].push_back(request);
    return request;
  endfunction

  function automatic wam_park_request park_global(int sm, int warp, bit width, logic [3:0] pred, logic [43:0] sector,
                                                  logic [2:0] word, logic [63:0] value, int timeout = 0);
    wam_park_request request;

    request = park_request(sm, warp, 1'b0, width, pred, global_addr(sector, word, width), value, timeout);
    park_queue[sm].push_back(request);
    return request;
  endfunction

  function automatic wam_park_request remove_warp(int sm, int warp);
    wam_park_request request;

    request = new(sm, PARK_OP_REMOVE, 6'(warp));
    park_queue[sm].push_back(request);
    return request;
  endfunction

  function automatic wam_park_request reserved_op(int sm, int warp, logic [1:0] op);
    wam_park_request request;

    request = new(sm, op, 6'(warp));
    park_queue[sm].push_back(request);
    return request;
  endfunction

  task automatic wait_accepted(wam_park_request request, int limit = 200);
    int waited;

    waited = 0;
    while (!request.accepted && waited < limit) begin
      step(1);
      waited++;
    end
    if (!request.accepted) fail($sformatf("SM%0d request for warp %0d not accepted in %0d cycles", request.sm,
                                         request.warp, limit));
  endtask

  task automatic wait_armed(wam_park_request request);
    wait_accepted(request);
    wait_until(request.accept_cycle + ARM_CYCLES + 1);
  endtask

  task automatic wait_woken(int warp, int previous, int limit);
    int waited;

    waited = 0;
    while (model.wakes[warp] == previous && waited < limit) begin
      step(1);
      waited++;
    end
    if (model.wakes[warp] == previous) fail($sformatf("warp %0d not woken within %0d cycles", warp, limit));
  endtask

  task automatic wait_all_woken(int limit);
    int waited;

    waited = 0;
    while (model.parked_count() > 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (model.parked_count() > 0) fail($sformatf("%0d warps still parked after %0d cycles", model.parked_count(),
                                                 limit));
  endtask

  task automatic wait_queues_empty();
    bit busy;

    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int k = 0; k < SMS; k++) if (park_queue[k].size() > 0 || park_current[k] != null) busy = 1'b1;
      if (busy) step(1);
    end
  endtask

  function automatic logic [255:0] sector_with(bit width, logic [2:0] word, logic [63:0] value);
    return place_word(rng.wide(), width, word, value);
  endfunction

  // ============================================================================
  // Register access
  // ============================================================================

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    wam_ahb_result result;

    ahb.access(addr, 1'b0, '0, 3'd2, result);
    data = result.rdata;
    if (result.error || result.aborted) begin
      fail($sformatf("read of 0x%03h answered %s", addr, choose(result.aborted, "nothing", "ERROR")));
    end else if (result.waits < OKAY_WAITS_MIN || result.waits > OKAY_WAITS_MAX) begin
      fail($sformatf("read of 0x%03h took %0d wait cycles", addr, result.waits));
    end
    if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    wam_ahb_result result;

    ahb.access(addr, 1'b1, data, 3'd2, result);
    if (result.error || result.aborted) begin
      fail($sformatf("write of 0x%03h answered %s", addr, choose(result.aborted, "nothing", "ERROR")));
    end else if (result.waits < OKAY_WAITS_MIN || result.waits > OKAY_WAITS_MAX) begin
      fail($sformatf("write of 0x%03h took %0d wait cycles", addr, result.waits));
    end
    if (addr == REG_EPOCH) model.epoch_written(data, cycle);
    if (addr == REG_STATUS) model.status_written(data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;

    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic reg_expect_error(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size, string what);
    wam_ahb_result result;

    ahb.access(addr, write, wdata, size, result);
    if (!result.error || result.aborted) begin
      fail($sformatf("%s: %s of 0x%03h size %0d answered OKAY, expected ERROR", what, choose(write, "write", "read"),
                     addr, size));
    end
  endtask

  task automatic check_status(string what);
    logic [31:0] data;

    reg_read(REG_STATUS, data);
    if (data !== model.status_expected()) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, model.status_expected()));
    end
    reg_read(REG_ERR_WARP, data);
    if (!model.err_warp_ok(data)) fail($sformatf("%s: ERR_WARP 0x%08h not an expected warp", what, data));
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  task automatic wait_ready(int limit);
    int waited;
    bit all;

    waited = 0;
    all    = 1'b0;
    while (!all && waited < limit) begin
      step(1);
      waited++;
      all = 1'b1;
      for (int k = 0; k < SMS; k++) if (park_ready[k] !== 1'b1) all = 1'b0;
    end
    if (!all) fail($sformatf("park ready not high %0d cycles after reset", limit));
  endtask

  task automatic wait_register_okay(int limit);
    wam_ahb_result result;
    int            tries;

    tries = 0;
    result.error = 1'b1;
    while (result.error && tries < limit) begin
      ahb.access(REG_ID, 1'b0, '0, 3'd2, result);
      tries++;
    end
    if (result.error) fail("register file still answers ERROR after reset");
    else if (result.rdata !== ID_VALUE) fail($sformatf("ID reads 0x%08h after reset", result.rdata));
  endtask

  task automatic start_bench();
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(hclk_period * (RESET_HCLK + 2));
    @(posedge hclk);
    #(hclk_period * 0.1);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait_ready(40);
    wait_register_okay(6);
    step(2);
  endtask

  // ============================================================================
  // Random traffic
  // ============================================================================

  logic [63:0] value_pool [8] = '{64'd0, 64'd1, 64'd2, 64'd3, 64'h0000_0000_8000_0000, 64'h0000_0000_7FFF_FFFF,
                                  64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0001};

  function automatic logic [17:0] hot_shared_sector(int index);
    return shared_sector(index % 4, 20 + (index / 4) % 2, index / 8);
  endfunction

  function automatic logic [43:0] hot_global_sector(int index);
    return global_sector(index % 4, 9 + (index / 4) % 3, 12'h5A0 + index / 12);
  endfunction

  function automatic logic [31:0] random_mask();
    int choice;

    choice = rng.below(10);
    if (choice < 5) return '1;
    if (choice < 8) return 32'hF << (4 * rng.below(8));
    if (choice < 9) return 32'hFF << (8 * rng.below(4));
    return 32'(rng.next());
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;

    data = rng.wide();
    for (int i = 0; i < 4; i++) begin
      if (rng.chance(70)) data[64*i +: 64] = value_pool[rng.below(8)];
      if (rng.chance(30)) data[64*i +: 32] = value_pool[rng.below(8)][31:0];
    end
    return data;
  endfunction

  function automatic void traffic_park(int sm);
    int         warp;
    int         pick;
    bit         width;
    logic [3:0] pred;
    int         timeout;

    for (int attempt = 0; attempt < 4; attempt++) begin
      warp = rng.below(64);
      if (!model.is_parked(sm * 64 + warp) && park_queue[sm].size() == 0 && park_current[sm] == null &&
          model.last_wake_cycle[sm * 64 + warp] < cycle) break;
      warp = -1;
    end
    if (warp < 0) return;
    width   = rng.chance(40);
    pred    = rng.chance(4) ? 4'(rng.range(10, 15)) : 4'(rng.below(10));
    timeout = rng.chance(50) ? 0 : rng.range(1, 6);
    pick    = rng.below(16);
    if (rng.chance(60)) begin
      void'(park_shared(sm, warp, width, pred, hot_shared_sector(pick % 12), 3'(rng.below(8)),
                        value_pool[rng.below(8)], timeout));
    end else begin
      void'(park_global(sm, warp, width, pred, hot_global_sector(pick % 12), 3'(rng.below(8)),
                        value_pool[rng.below(8)], timeout));
    end
  endfunction

  function automatic void traffic_remove(int sm);
    int warp;

    warp = rng.below(64);
    if (model.is_parked(sm * 64 + warp) && park_queue[sm].size() == 0 && park_current[sm] == null) begin
      void'(remove_warp(sm, warp));
    end
  endfunction

  // The SM reads the word again once the park has armed, and removes the park
  // when the predicate already holds.
  function automatic void traffic_reread(int sm);
    wam_waiter waiter;

    for (int j = 0; j < 64; j++) begin
      if (reread_cycle[sm * 64 + j] != cycle) continue;
      waiter = model.parked[sm * 64 + j];
      if (waiter == null) continue;
      if (predicate_true(waiter.pred, waiter.width, model.memory.read(waiter), waiter.value) &&
          park_queue[sm].size() < 2) begin
        void'(remove_warp(sm, j));
      end
    end
  endfunction

  function automatic void traffic_cycle();
    logic [63:0] noise;

    if (burst_left == 0 && rng.chance(traffic_burst_pct)) begin
      burst_left = rng.range(3, 6);
      burst_bank = rng.below(4);
    end
    for (int k = 0; k < SMS; k++) begin
      noise = rng.next();
      if (burst_left > 0) begin
        stage_snoop(k, rng.chance(10), shared_sector(burst_bank, 20 + rng.below(2), rng.below(2)), random_mask(),
                    random_data());
      end else if (rng.chance(traffic_write_pct)) begin
        stage_snoop(k, rng.chance(10), rng.chance(80) ? hot_shared_sector(rng.below(12)) : noise[17:0],
                    random_mask(), random_data());
      end
      if (rng.chance(traffic_park_pct)) traffic_park(k);
      if (rng.chance(traffic_remove_pct)) traffic_remove(k);
      traffic_reread(k);
    end
    noise = rng.next();
    if (burst_left > 0) begin
      stage_l2_write(rng.chance(85) ? 4'd0 : 4'(rng.range(1, 15)), global_sector(burst_bank, 9 + rng.below(3), 12'h5A0),
                     random_mask(), random_data());
      burst_left--;
    end else if (rng.chance(traffic_l2_pct)) begin
      stage_l2_write(rng.chance(85) ? 4'd0 : 4'(rng.range(1, 15)),
                     rng.chance(80) ? hot_global_sector(rng.below(12)) : noise[43:0], random_mask(), random_data());
    end
  endfunction

  always @(cycle_start) begin
    if (traffic_on && rst_n === 1'b1) traffic_cycle();
  end

  // Each SM writes the upper half of its own sector of bank 0 set 63, which
  // no waiter watches. The SMs take turns until park ready falls for a BIST
  // run, and from then on all four write in every cycle. Four writers before
  // the hold would overflow the set and have it flushed at once, so it would
  // hold no waiter when the hold rises.
  function automatic logic [17:0] hammer_sector(int sm);
    return shared_sector(0, HAMMER_SET, 10'h3C0 + sm);
  endfunction

  always @(cycle_start) begin
    if (hammer_on && rst_n === 1'b1) begin
      for (int k = 0; k < SMS; k++) begin
        if (bist_ready_low > hammer_start || cycle % SMS == k) begin
          stage_snoop(k, 1'b0, hammer_sector(k), 32'hFFFF_0000, rng.wide());
        end
      end
    end
  end

  task automatic traffic(bit enable, int write_pct = 20, int l2_pct = 10, int park_pct = 8, int remove_pct = 2,
                         int burst_pct = 0);
    traffic_on         = enable;
    traffic_write_pct  = write_pct;
    traffic_l2_pct     = l2_pct;
    traffic_park_pct   = park_pct;
    traffic_remove_pct = remove_pct;
    traffic_burst_pct  = burst_pct;
    burst_left         = 0;
  endtask

  // Outstanding write obligations are left to come due before the removals,
  // so that a removal cannot stand in for a missed wake.
  task automatic drain(int limit);
    bit owed;

    traffic(1'b0);
    wait_queues_empty();
    step(40);
    owed = 1'b1;
    for (int waited = 0; owed && waited < model.contention_slack + 40; waited++) begin
      owed = 1'b0;
      for (int w = 0; w < WARPS; w++) begin
        if (model.parked[w] == null) continue;
        if (model.parked[w].deadline_key != NEVER) owed = 1'b1;
      end
      if (owed) step(1);
    end
    for (int w = 0; w < WARPS; w++) begin
      if (model.is_parked(w)) void'(remove_warp(w / 64, w % 64));
    end
    wait_queues_empty();
    wait_all_woken(limit);
  endtask

  // ============================================================================
  // Shared steps
  // ============================================================================

  // Nearest word value that makes the predicate true
  function automatic logic [63:0] nearest_hit(logic [3:0] pred, bit width, logic [63:0] value);
    logic [63:0] candidates [10];

    candidates = '{value, value - 1, value + 1, 64'h0000_0000_8000_0000, 64'h8000_0000_0000_0000, 64'd0,
                   64'h0000_0000_7FFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1, 64'h7FFF_FFFF_FFFF_FFFF};
    foreach (candidates[i]) begin
      if (predicate_true(pred, width, candidates[i], value)) return candidates[i];
    end
    return value;
  endfunction

  task automatic expect_parked(int warp, string what);
    if (!model.is_parked(warp)) fail($sformatf("%s: warp %0d is no longer parked", what, warp));
  endtask

  task automatic expect_wake_count(int warp, int count, string what);
    if (model.wakes[warp] != count) begin
      fail($sformatf("%s: warp %0d woken %0d times, expected %0d", what, warp, model.wakes[warp], count));
    end
  endtask

  task automatic expect_reason(int warp, int reason, string what);
    if (model.last_wake_reason[warp] != reason) begin
      fail($sformatf("%s: warp %0d woken with reason %s, expected %s", what, warp,
                     reason_name(model.last_wake_reason[warp]), reason_name(reason)));
    end
  endtask

  task automatic read_counters(output logic [31:0] lookups, output logic [31:0] drops, output logic [31:0] overflows);
    reg_read(REG_LOOKUPS, lookups);
    reg_read(REG_DROPS, drops);
    reg_read(REG_OVERFLOWS, overflows);
  endtask

  // Starts BIST over AHB and returns the cycle in which the START write completed.
  task automatic bist_start(output longint written);
    int            id;
    wam_ahb_result result;

    model.bist_requested(cycle);
    bist_pending = 1'b1;
    id = ahb.post(REG_BIST_CTRL, 1'b1, 32'h1, 3'd2, 2'd2, 1'b1);
    ahb.wait_result(id, result);
    if (result.error || result.aborted) fail("BIST START write not answered OKAY");
    written = cycle;
    bist_window = 1'b1;
    model.bist_started(written);
  endtask

  // Polls BIST_STATUS until the run has ended and returns the cycle of the
  // poll that showed DONE.
  task automatic bist_wait_done(int limit, output longint done_cycle, output logic [31:0] status);
    bit running;

    done_cycle = -1;
    status     = '0;
    while (done_cycle < 0 && cycle < limit) begin
      running = bist_window;
      reg_read(REG_BIST_STATUS, status);
      if (running && bist_window) begin
        if (!status[BIST_BUSY] || status[BIST_DONE]) begin
          fail($sformatf("BIST_STATUS 0x%08h while the run is going, expected BUSY without DONE", status));
        end
      end else if (!running) begin
        if (!status[BIST_DONE] || status[BIST_BUSY]) begin
          fail($sformatf("BIST_STATUS 0x%08h after park ready returned, expected DONE without BUSY", status));
        end
        done_cycle = cycle;
      end
      for (int t = 0; t < 200 && done_cycle < 0 && bist_window; t++) step(1);
      if (done_cycle < 0 && !bist_window) step(1);
    end
    if (done_cycle < 0) fail("BIST did not finish");
    else if (status[BIST_DRAIN_TIMEOUT] !== model.drain_blocked()) begin
      fail($sformatf("BIST_STATUS 0x%08h at the end of a run: DRAIN_TIMEOUT %0d, expected %0d", status,
                     status[BIST_DRAIN_TIMEOUT], model.drain_blocked()));
    end
  endtask

  // Polls BIST_STATUS from the START of a run until DRAIN_TIMEOUT is seen,
  // the run ends or the drain limit has long passed. Returns the end of the
  // first poll that showed it (or -1) and the start of the last that did not.
  // A read samples the register after its start, so a poll that started after
  // the limit and still read 0 proves the limit missed.
  task automatic bist_wait_drain_timeout(longint written, output longint seen, output longint clear_start);
    logic [31:0] status;
    longint      start;

    seen        = -1;
    clear_start = -1;
    while (seen < 0 && bist_window && cycle < written + BIST_DRAIN_LIMIT + 200) begin
      start = cycle;
      reg_read(REG_BIST_STATUS, status);
      if (!bist_window) break;
      if (clear_start < 0 && status[BIST_DRAIN_TIMEOUT]) begin
        fail($sformatf("BIST_STATUS 0x%08h at the start of a run", status));
      end
      if (!status[BIST_BUSY] || status[BIST_DONE]) begin
        fail($sformatf("BIST_STATUS 0x%08h while the run is going, expected BUSY without DONE", status));
      end
      if (status[BIST_DRAIN_TIMEOUT]) seen = cycle;
      else clear_start = start;
    end
  endtask

  task automatic bist_check_drain_timeout(bit expected, longint seen, longint clear_start);
    if (expected && seen < 0) begin
      fail($sformatf("DRAIN_TIMEOUT not seen within %0d cycles of the START write", BIST_DRAIN_LIMIT + 200));
    end else if (!expected && seen >= 0) begin
      fail("DRAIN_TIMEOUT set during a run in which no wake can be lost");
    end else if (seen >= 0) begin
      $display("NOTE DRAIN_TIMEOUT 0 in a poll started %0d cycles after park ready went low, 1 in one ended %0d after",
               clear_start - bist_ready_low, seen - bist_ready_low);
      if (clear_start > bist_ready_low + BIST_DRAIN_LIMIT) begin
        fail($sformatf("DRAIN_TIMEOUT still 0 in a poll started %0d cycles after park ready went low, limit %0d",
                       clear_start - bist_ready_low, BIST_DRAIN_LIMIT));
      end
    end
  endtask

  // ============================================================================
  // Latency
  // ============================================================================

  task automatic bit_write(int source, int j, int upper, logic [31:0] mask, logic [255:0] data);
    if (source < SMS) stage_snoop(source, 1'b0, shared_sector(j, 56 + j, upper), mask, data);
    else stage_l2_write(L2_OP_STORE, global_sector(j, 56 + j, upper + 32'h8_0000), mask, data);
  endtask

  task automatic test_latency();
    wam_park_request requests [$];
    wam_park_request request;
    logic [63:0]     value;
    logic [63:0]     hit;
    logic [17:0]     sector;
    logic [43:0]     l2_sector;
    logic [2:0]      word;
    int              sm;
    int              warp;
    int              previous;
    longint          woken_at;
    logic [63:0]     boundary_values [11];
    logic [63:0]     values [4];
    int              uppers [4];
    int              owners [4];

    model.contention_slack = 0;
    boundary_values = '{64'h0000_0000_0000_0010, 64'h0000_0000_0000_000F, 64'h0000_0000_0000_0011, 64'd0, 64'd1,
                        64'h0000_0000_7FFF_FFFF, 64'h0000_0000_8000_0000, 64'h0000_0000_FFFF_FFFF,
                        64'hFFFF_FFFF_0000_0010, 64'hFFFF_FFFF_0000_000F, 64'hFFFF_FFFF_0000_0011};

    // ---------------------------------------------------------------- every predicate at its boundaries
    // Each predicate first sees every false value from the arming cycle on and
    // then the nearest true value. A second park sees a true value at A.
    for (int pred = 0; pred < 10; pred++) begin
      for (int width = 0; width < 2; width++) begin
        sm     = (pred + width) % SMS;
        warp   = 2 * pred + width;
        sector = shared_sector((pred + 2 * width) % BANKS, 3 + pred, 10'h2A + width);
        word   = 3'((3 * pred + width) % 8);
        value  = width ? 64'hFFFF_FFFF_0000_0010 : 64'h0000_0000_0000_0010;
        hit = nearest_hit(4'(pred), width, value);
        request = park_shared(sm, warp, width, 4'(pred), sector, word, value);
        wait_accepted(request);
        previous = model.wakes[sm * 64 + warp];
        wait_until(request.accept_cycle + ARM_CYCLES);
        foreach (boundary_values[i]) begin
          if (predicate_true(4'(pred), width, boundary_values[i], value)) continue;
          stage_snoop(sm, 1'b0, sector, i % 2 ? '1 : word_mask(width, word), sector_with(width, word,
                                                                                         boundary_values[i]));
          step(2);
        end
        step(14);
        expect_parked(sm * 64 + warp, $sformatf("predicate %0d width %0d after false values", pred, width));
        stage_snoop(sm, 1'b0, sector, word_mask(width, word), sector_with(width, word, hit));
        wait_woken(sm * 64 + warp, previous, 30);
        expect_reason(sm * 64 + warp, REASON_WRITE, "predicate wake");
        step(2);
        request = park_shared(sm, warp, width, 4'(pred), sector, word, value);
        wait_accepted(request);
        previous = model.wakes[sm * 64 + warp];
        wait_until(request.accept_cycle + ARM_CYCLES);
        stage_snoop(sm, 1'b0, sector, '1, sector_with(width, word, hit));
        wait_woken(sm * 64 + warp, previous, 30);
        step(2);
      end
    end

    // ---------------------------------------------------------------- global words from l2_in at A - 1
    for (int pred = 0; pred < 10; pred += 3) begin
      for (int width = 0; width < 2; width++) begin
        sm            = pred % SMS;
        warp          = 30 + pred + width;
        l2_sector = global_sector((pred + width) % BANKS, 40 + pred, 32'h1234_5 + pred);
        word          = 3'(pred + 2 * width);
        value         = 64'h0000_0003_0000_0003;
        hit = nearest_hit(4'(pred), width, value);
        request = park_global(sm, warp, width, 4'(pred), l2_sector, word, value);
        wait_accepted(request);
        previous = model.wakes[sm * 64 + warp];
        wait_until(request.accept_cycle + ARM_CYCLES - 1);
        stage_l2_write(L2_OP_STORE, l2_sector, word_mask(width, word), sector_with(width, word, hit));
        wait_woken(sm * 64 + warp, previous, 30);
        expect_reason(sm * 64 + warp, REASON_WRITE, "L2 store wake");
        step(4);
      end
    end

    // ---------------------------------------------------------------- atomic and partial touches
    sector = shared_sector(1, 50, 10'h155);
    request = park_shared(1, 40, 1'b0, PRED_EQ, sector, 3'd6, 64'h55);
    wait_armed(request);
    previous = model.wakes[64 + 40];
    stage_snoop(1, 1'b0, sector, 32'h0FFF_FFFF ^ 32'h0F00_0000, rng.wide());
    step(16);
    expect_parked(64 + 40, "write beside the word");
    stage_snoop(1, 1'b1, sector, 32'h0100_0000, rng.wide());
    wait_woken(64 + 40, previous, 30);

    request = park_shared(2, 41, 1'b1, PRED_NE, sector, 3'd2, 64'h0);
    wait_armed(request);
    previous = model.wakes[128 + 41];
    stage_snoop(2, 1'b0, sector, 32'h0000_0600, rng.wide());
    wait_woken(128 + 41, previous, 30);

    l2_sector = global_sector(3, 51, 32'hABCD);
    request = park_global(3, 42, 1'b0, PRED_EQ, l2_sector, 3'd1, 64'h77);
    wait_accepted(request);
    wait_until(request.accept_cycle + ARM_CYCLES - 1);
    previous = model.wakes[192 + 42];
    stage_l2_write(4'd5, l2_sector, '1, sector_with(1'b0, 3'd1, 64'h12));
    wait_woken(192 + 42, previous, 30);

    // ---------------------------------------------------------------- other SM, reserved predicate, false writes
    sector  = shared_sector(2, 52, 10'h0F0);
    request = park_shared(0, 43, 1'b0, PRED_EQ, sector, 3'd3, 64'h99);
    requests.push_back(request);
    request = park_shared(1, 44, 1'b0, 4'd12, shared_sector(3, 52, 10'h0F0), 3'd4, 64'h99);
    requests.push_back(request);
    foreach (requests[i]) wait_armed(requests[i]);
    stage_snoop(2, 1'b0, sector, '1, sector_with(1'b0, 3'd3, 64'h99));
    step(2);
    stage_snoop(1, 1'b0, shared_sector(3, 52, 10'h0F0), '1, sector_with(1'b0, 3'd4, 64'h99));
    step(2);
    stage_snoop(0, 1'b0, sector, '1, sector_with(1'b0, 3'd3, 64'h98));
    step(20);
    expect_parked(43, "write of another SM or a false value");
    expect_parked(64 + 44, "full write on a reserved predicate");
    previous = model.wakes[43];
    stage_snoop(0, 1'b0, sector, '1, sector_with(1'b0, 3'd3, 64'h99));
    wait_woken(43, previous, 30);
    previous = model.wakes[64 + 44];
    stage_snoop(1, 1'b1, shared_sector(3, 52, 10'h0F0), 32'h000F_0000, rng.wide());
    wait_woken(64 + 44, previous, 30);
    requests.delete();

    // ---------------------------------------------------------------- every data and mask bit of every source
    // Each waiter compares a whole 64-bit word, first with a random value and
    // then with its complement, so that every data, mask and value bit is seen
    // at both levels. Writes beside the word and of the complement must not wake.
    for (int source = 0; source <= SMS; source++) begin
      for (int round = 0; round < 2; round++) begin
        for (int j = 0; j < 4; j++) begin
          values[j]  = round == 0 ? rng.next() : ~values[j];
          uppers[j]  = rng.below(1 << 10);
          owners[j]  = source < SMS ? source : j;
          if (source < SMS) begin
            requests.push_back(park_shared(source, 50 + j, 1'b1, PRED_EQ, shared_sector(j, 56 + j, uppers[j]),
                                           3'(2 * j),
                                           values[j]));
          end else begin
            requests.push_back(park_global(j, 55, 1'b1, PRED_EQ, global_sector(j, 56 + j, uppers[j] + 32'h8_0000),
                                           3'(2 * j), values[j]));
          end
        end
        foreach (requests[i]) wait_armed(requests[i]);
        for (int j = 0; j < 4; j++) begin
          bit_write(source, j, uppers[j], ~(32'hFF << (8 * j)), rng.wide());
          step(2);
          bit_write(source, j, uppers[j], '1, sector_with(1'b1, 3'(2 * j), ~values[j]));
          step(2);
        end
        step(16);
        foreach (requests[i]) expect_parked(owners[i] * 64 + int'(requests[i].warp),
                                            "write beside the word or of its complement");
        for (int j = 0; j < 4; j++) begin
          bit_write(source, j, uppers[j], '1, sector_with(1'b1, 3'(2 * j), values[j]));
          step(2);
        end
        step(16);
        foreach (requests[i]) begin
          if (model.is_parked(owners[i] * 64 + int'(requests[i].warp))) begin
            fail($sformatf("source %0d: a write of value 0x%016h did not wake its waiter", source, values[i]));
          end
        end
        requests.delete();
      end
    end

    // ---------------------------------------------------------------- shared and global words with equal sector bits
    sector    = shared_sector(1, 54, 10'h05A);
    l2_sector = {26'd0, sector};
    request = park_shared(3, 46, 1'b0, PRED_EQ, sector, 3'd2, 64'h61);
    requests.push_back(request);
    request = park_global(0, 46, 1'b1, PRED_EQ, global_sector(2, 54, 32'h0000_016B), 3'd4, 64'h62);
    requests.push_back(request);
    foreach (requests[i]) wait_armed(requests[i]);
    stage_l2_write(L2_OP_STORE, l2_sector, '1, sector_with(1'b0, 3'd2, 64'h61));
    stage_snoop(0, 1'b0, 18'(global_sector(2, 54, 32'h0000_016B)), '1, sector_with(1'b1, 3'd4, 64'h62));
    step(20);
    expect_parked(192 + 46, "shared waiter after an L2 store to the same sector bits");
    expect_parked(46, "global waiter after a snoop to the same sector bits");
    previous = model.wakes[192 + 46];
    stage_snoop(3, 1'b0, sector, '1, sector_with(1'b0, 3'd2, 64'h61));
    wait_woken(192 + 46, previous, 30);
    previous = model.wakes[46];
    stage_l2_write(L2_OP_STORE, global_sector(2, 54, 32'h0000_016B), '1, sector_with(1'b1, 3'd4, 64'h62));
    wait_woken(46, previous, 30);
    requests.delete();

    // ---------------------------------------------------------------- four waiters of one SM, one store
    sector = shared_sector(0, 33, 10'h3A5);
    for (int j = 0; j < 4; j++) requests.push_back(park_shared(2, 50 + j, 1'b0, PRED_EQ, sector, 3'd5, 64'h7));
    foreach (requests[i]) wait_armed(requests[i]);
    wake_log_warp.delete();
    wake_log_cycle.delete();
    wake_log_on = 1'b1;
    stage_snoop(2, 1'b0, sector, '1, sector_with(1'b0, 3'd5, 64'h7));
    step(20);
    wake_log_on = 1'b0;
    if (wake_log_warp.size() != 4) begin
      fail($sformatf("one store to four waiters of SM2 gave %0d wakes", wake_log_warp.size()));
    end else begin
      foreach (wake_log_cycle[i]) begin
        if (wake_log_cycle[i] != wake_log_cycle[0]) fail("wakes of one store to four waiters left in different cycles");
      end
    end
    requests.delete();

    // ---------------------------------------------------------------- removal
    request = park_shared(3, 45, 1'b1, PRED_GT_U, shared_sector(1, 60, 10'h11), 3'd7, 64'h1000);
    wait_armed(request);
    previous = model.wakes[192 + 45];
    request = remove_warp(3, 45);
    wait_accepted(request);
    wait_woken(192 + 45, previous, 30);
    expect_reason(192 + 45, REASON_REMOVED, "removal");
    // No timeout or flush waits here, so no kept feed cycle may delay the
    // removal at the directory.
    woken_at = model.last_wake_cycle[192 + 45];
    if (woken_at > request.accept_cycle + REQUEST_WAKE_LAST - 1) begin
      fail($sformatf("removal took %0d cycles", woken_at - request.accept_cycle));
    end
    step(20);

    if (model.latency_samples == 0) fail("no uncontended wake was measured");
    $display("FIGURE wake_latency_cycles %0d", model.worst_latency);
  endtask

  // ============================================================================
  // Workload
  // ============================================================================

  task automatic test_workload();
    localparam int WINDOW = 4000;
    logic [31:0] lookups [2];
    logic [31:0] drops [2];
    logic [31:0] overflows [2];
    logic [17:0] sector;
    int          index;
    int          spurious_before;
    longint      first;
    longint      sent;
    int          rate;

    model.contention_slack = SLACK_DIRECTED;

    // ---------------------------------------------------------------- one waiter in every set
    for (int i = 0; i < WARPS; i++) begin
      sector = {10'h3FF, 6'(i / 4), 2'(i % 4)};
      void'(park_shared(i / 64, i % 64, 1'b0, PRED_EQ, sector, 3'(i % 8), 64'hDEAD_0000 + i));
    end
    wait_queues_empty();
    step(20);
    if (model.parked_count() != WARPS) fail($sformatf("%0d of %0d warps parked", model.parked_count(), WARPS));
    read_counters(lookups[0], drops[0], overflows[0]);
    step(1);

    // ---------------------------------------------------------------- four SMs stream consecutive sectors
    spurious_before = model.reason_count[REASON_SPURIOUS];
    first = cycle;
    sent  = events_sent;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int t = 0; t < WINDOW; t++) begin
      for (int k = 0; k < SMS; k++) begin
        index = 65 * k + t;
        stage_snoop(k, 1'b0, {10'h000, 8'(index)}, '1, rng.wide());
      end
      step(1);
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    sent = events_sent - sent;
    step(30);
    read_counters(lookups[1], drops[1], overflows[1]);
    step(1);

    rate = int'((longint'(lookups[1] - lookups[0]) * 100) / WINDOW);
    $display("NOTE workload: %0d events, %0d lookups, %0d drops, %0d overflows in %0d cycles", sent,
             lookups[1] - lookups[0], drops[1] - drops[0], overflows[1] - overflows[0], WINDOW);
    $display("FIGURE lookups_per_100_cycles %0d", rate);
    if (drops[1] != drops[0]) fail($sformatf("%0d events dropped although every set holds a waiter",
                                             drops[1] - drops[0]));
    if (overflows[1] == overflows[0] && lookups[1] - lookups[0] != sent) begin
      fail($sformatf("%0d lookups for %0d events with no overflow", lookups[1] - lookups[0], sent));
    end
    if (overflows[1] == overflows[0] && model.reason_count[REASON_SPURIOUS] != spurious_before) begin
      fail("spurious wakes during the workload with no overflow counted");
    end
    if (model.parked_count() != WARPS - (model.reason_count[REASON_SPURIOUS] - spurious_before)) begin
      fail($sformatf("%0d warps parked after the workload", model.parked_count()));
    end

    // ---------------------------------------------------------------- every waiter woken by its own write
    // SM k writes its waiters in bank order (t + k) mod 4, so that no two
    // writes of one cycle meet in a bank.
    for (int t = 0; t < WARPS / SMS; t++) begin
      for (int k = 0; k < SMS; k++) begin
        index = 64 * k + 4 * (t / 4) + (t + k) % 4;
        if (!model.is_parked(index)) continue;
        sector = {10'h3FF, 6'(index / 4), 2'(index % 4)};
        stage_snoop(k, 1'b0, sector, word_mask(1'b0, 3'(index % 8)), sector_with(1'b0, 3'(index % 8),
                                                                                 64'hDEAD_0000 + index));
      end
      step(1);
    end
    wait_queues_empty();
    wait_all_woken(400);
  endtask

  // ============================================================================
  // BIST
  // ============================================================================

  task automatic test_bist();
    wam_park_request held [$];
    logic [31:0]     data;
    logic [31:0]     status;
    longint          written;
    longint          done_cycle;
    longint          ended;
    int              sm;

    model.contention_slack = SLACK_DIRECTED;

    // ---------------------------------------------------------------- parked warps in every bank
    for (int i = 0; i < 48; i++) begin
      sm = i % SMS;
      if (i % 2 == 0) begin
        void'(park_shared(sm, i / 4, i % 3 == 0, PRED_EQ, shared_sector(i % 4, 2 * i % 64, 10'h111), 3'(i % 8),
                          64'hCAFE_0000 + i));
      end else begin
        void'(park_global(sm, i / 4, i % 3 == 0, PRED_GE_U, global_sector(i % 4, (3 * i) % 64, 32'h77_0000 + i),
                          3'(i % 8), 64'hFFFF_FFFF_FFFF_FFF0));
      end
    end
    wait_queues_empty();
    step(20);

    // ---------------------------------------------------------------- start with live snoops and waiting parks
    traffic(1'b1, 30, 15, 0, 0, 0);
    step(50);
    for (int j = 0; j < 4; j++) held.push_back(park_shared(1, 60 + j, 1'b0, PRED_EQ, shared_sector(j, 5, 10'h2F),
                                                           3'd0, 64'h5));
    bist_start(written);
    $display("NOTE BIST START written in cycle %0d", written);

    // ---------------------------------------------------------------- a second START while busy is ignored
    step(800);
    if (bist_window) begin
      reg_write(REG_BIST_CTRL, 32'h1);
    end
    bist_wait_done(written + 6000, done_cycle, status);
    ended = bist_ready_high;
    traffic(1'b0);
    $display("FIGURE bist_cycles %0d", done_cycle - written);
    $display("NOTE BIST: park ready low for %0d cycles after the START write, DONE seen %0d cycles after it",
             ended - written, done_cycle - written);

    // ---------------------------------------------------------------- results
    if (status[BIST_DRAIN_TIMEOUT]) fail("DRAIN_TIMEOUT set after a clean run whose parked warps were all flushed");
    if ((status & ~32'h3F00) !== 32'h6) fail($sformatf("BIST_STATUS 0x%08h after a clean run", status));
    reg_expect(REG_BIST_FAIL0, 32'h0, "fail mask after a clean run");
    reg_expect(REG_BIST_FAIL1, 32'h0, "fail mask after a clean run");
    reg_read(REG_BIST_CYCLES, data);
    $display("NOTE BIST_CYCLES %0d", data);
    if (data < BIST_DIR_CYCLES || data >= BIST_RUN_CYCLES) fail($sformatf("BIST_CYCLES %0d", data));
    if (longint'(data) > ended - written + 16 || longint'(data) < ended - written - 16) begin
      fail($sformatf("BIST_CYCLES %0d against %0d cycles of park ready low", data, ended - written));
    end
    if (ended - written < BIST_DIR_CYCLES - 16) fail($sformatf("park ready returned %0d cycles after START",
                                                               ended - written));
    step(300);
    reg_read(REG_BIST_STATUS, data);
    if (data[BIST_BUSY]) fail("BIST busy again after the START written while busy");

    // ---------------------------------------------------------------- parks work again
    foreach (held[i]) wait_accepted(held[i]);
    foreach (held[i]) wait_armed(held[i]);
    for (int j = 0; j < 4; j++) begin
      stage_snoop(1, 1'b0, shared_sector(j, 5, 10'h2F), '1, sector_with(1'b0, 3'd0, 64'h5));
      step(1);
    end
    step(20);
    for (int j = 0; j < 4; j++) expect_wake_count(64 + 60 + j, 1, "park held through BIST");
    for (int i = 0; i < 8; i++) begin
      void'(park_shared(i % 4, 20 + i, 1'b0, PRED_EQ, shared_sector(i % 4, 2 * i, 10'h111), 3'(i % 8), 64'h1));
    end
    wait_queues_empty();
    step(30);
    for (int i = 0; i < 8; i++) expect_parked((i % 4) * 64 + 20 + i, "park after BIST");
    for (int i = 0; i < 8; i++) begin
      stage_snoop(i % 4, 1'b0, shared_sector(i % 4, 2 * i, 10'h111), '1, sector_with(1'b0, 3'(i % 8), 64'h1));
      step(1);
    end
    wait_all_woken(60);

    // ---------------------------------------------------------------- a second run under full snoop load
    bist_loaded();
  endtask

  // Warps wait in every bank, four of them in bank 0 set 63, which the SMs
  // write in every cycle through BIST entry. That set is the bank's last to
  // be flushed, so its lookups would hold the bank's flushes back for the
  // whole drain if lookups went first.
  task automatic bist_loaded();
    wam_park_request hammered [SMS];
    wam_park_request request;
    int              flushed [$];
    int              earlier [WARPS];
    logic [31:0]     counts [2][3];
    logic [31:0]     data;
    logic [31:0]     status;
    longint          sent;
    longint          written;
    longint          done_cycle;
    longint          march_start;
    longint          last_wake;
    int              late;

    for (int k = 0; k < SMS; k++) begin
      void'(park_shared(k, 40, 1'b0, PRED_EQ, hammer_sector(k), 3'd0, 64'h0A11));
      for (int i = 0; i < 12; i++) begin
        void'(park_shared(k, 44 + i, 1'b0, PRED_EQ, shared_sector(i % 4, (5 * i + 16 * k) % HAMMER_SET, 10'h3D0),
                          3'(i % 8), 64'h0B00 + i));
      end
    end
    wait_queues_empty();
    step(20);
    read_counters(counts[0][0], counts[0][1], counts[0][2]);
    sent         = events_sent;
    hammer_start = cycle;
    hammer_on    = 1'b1;
    step(40);

    // ---------------------------------------------------------------- START clears DONE
    for (int w = 0; w < WARPS; w++) begin
      earlier[w] = model.wakes[w];
      if (model.is_parked(w)) flushed.push_back(w);
    end
    bist_start(written);
    step(2);
    reg_read(REG_BIST_STATUS, data);
    if (data[BIST_DONE] || !data[BIST_BUSY]) fail($sformatf("BIST_STATUS 0x%08h just after a second START", data));
    bist_wait_done(written + 6000, done_cycle, status);
    hammer_on = 1'b0;
    if ((status & ~32'h3F00) !== 32'h6) fail($sformatf("BIST_STATUS 0x%08h after the run under load", status));
    if (status[BIST_DRAIN_TIMEOUT]) fail("DRAIN_TIMEOUT set after a run under load on a fault-free part");
    reg_read(REG_BIST_CYCLES, data);
    $display("NOTE BIST under load: BIST_CYCLES %0d, park ready low for %0d cycles", data,
             bist_ready_high - bist_ready_low);
    if (data >= BIST_RUN_CYCLES) fail($sformatf("BIST_CYCLES %0d under load, limit %0d", data, BIST_RUN_CYCLES));

    // ---------------------------------------------------------------- one spurious wake each before the march
    // The march of the directory alone takes 2,560 cycles, so it started no
    // later than that before park ready returned.
    march_start = bist_ready_high - BIST_DIR_CYCLES;
    last_wake   = -1;
    late        = 0;
    foreach (flushed[i]) begin
      int w;
      w = flushed[i];
      if (model.wakes[w] != earlier[w] + 1) begin
        fail($sformatf("warp %0d woken %0d times in the run under load, expected once", w, model.wakes[w] - earlier[w]));
      end else if (model.last_wake_reason[w] != REASON_SPURIOUS) begin
        fail($sformatf("warp %0d woken with reason %s in the run under load", w,
                       reason_name(model.last_wake_reason[w])));
      end else begin
        if (model.last_wake_cycle[w] > last_wake) last_wake = model.last_wake_cycle[w];
        if (model.last_wake_cycle[w] > march_start) late++;
      end
    end
    $display("NOTE BIST under load: %0d parked warps flushed, last wake %0d cycles after park ready fell",
             flushed.size(), last_wake - bist_ready_low);
    if (late > 0) fail($sformatf("%0d warps woken after the march started (cycle %0d at the latest)", late, march_start));
    if (last_wake > bist_ready_low + FLUSH_WAKE_LAST) begin
      fail($sformatf("last BIST flush wake %0d cycles after park ready fell, bound %0d", last_wake - bist_ready_low,
                     FLUSH_WAKE_LAST));
    end

    // ---------------------------------------------------------------- every event looked up, dropped or overflowed
    step(30);
    read_counters(counts[1][0], counts[1][1], counts[1][2]);
    sent = events_sent - sent;
    $display("NOTE BIST under load: %0d events, %0d lookups, %0d drops, %0d overflows", sent,
             counts[1][0] - counts[0][0], counts[1][1] - counts[0][1], counts[1][2] - counts[0][2]);
    if (longint'(counts[1][0] - counts[0][0]) + longint'(counts[1][1] - counts[0][1])
        + longint'(counts[1][2] - counts[0][2]) != sent) begin
      fail("LOOKUPS, DROPS and OVERFLOWS do not add up to the events of the run under load");
    end
    if (counts[1][2] == counts[0][2]) fail("no overflow counted in the run under load");

    // ---------------------------------------------------------------- outside BIST an overflow marks its set again
    for (int k = 0; k < SMS; k++) hammered[k] = park_shared(k, 40, 1'b0, PRED_EQ, hammer_sector(k), 3'd0, 64'h0A11);
    foreach (hammered[k]) wait_armed(hammered[k]);
    for (int k = 0; k < SMS; k++) earlier[64 * k + 40] = model.wakes[64 * k + 40];
    for (int t = 0; t < 40; t++) begin
      for (int k = 0; k < SMS; k++) stage_snoop(k, 1'b0, hammer_sector(k), 32'hFFFF_0000, rng.wide());
      step(1);
    end
    step(SLACK_DIRECTED);
    for (int k = 0; k < SMS; k++) begin
      expect_wake_count(64 * k + 40, earlier[64 * k + 40] + 1, "waiter of a set overflowed after BIST");
      expect_reason(64 * k + 40, REASON_SPURIOUS, "waiter of a set overflowed after BIST");
    end

    // ---------------------------------------------------------------- and a write wakes its waiter
    request = park_shared(2, 40, 1'b0, PRED_EQ, hammer_sector(2), 3'd0, 64'h0A11);
    wait_armed(request);
    stage_snoop(2, 1'b0, hammer_sector(2), word_mask(1'b0, 3'd0), sector_with(1'b0, 3'd0, 64'h0A11));
    wait_woken(64 * 2 + 40, model.wakes[64 * 2 + 40], 40);
    expect_reason(64 * 2 + 40, REASON_WRITE, "park after the run under load");
  endtask

  // A record word keeps the warp number in its low bits, so a stuck bit there
  // renames the wake of the warp held in that way. Ways fill from way 0, so
  // the last of way + 1 parks on an empty set lands in the faulty way.
  task automatic test_bist_fault();
    wam_park_request parks [$];
    wam_park_request again;
    int              usable [SMS][$];
    int              lost [$];
    int              macro;
    int              fault_bit;
    int              fault_value;
    int              bank;
    int              way;
    int              warp;
    int              sm;
    bit              renaming;
    logic [31:0]     data;
    longint          written;
    longint          seen;
    longint          clear_start;

    macro       = 22;
    fault_bit   = 0;
    fault_value = 1;
    void'($value$plusargs("fault_macro=%d", macro));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    model.contention_slack = SLACK_DIRECTED;
    way      = macro % BANK_MACROS - 4;
    renaming = macro < DIR_MACRO && way >= 0 && way < ways && fault_bit < WARP_W;
    bank     = macro < DIR_MACRO ? macro / BANK_MACROS : 0;
    if (way < 0 || way >= ways) way = 0;

    // ---------------------------------------------------------------- warps with the stuck bit inverted
    // No renamed wake can then name a warp that is parked.
    for (int j = 0; j < 64; j++) begin
      for (int k = 0; k < SMS; k++) begin
        warp = k * 64 + j;
        if (fault_bit >= WARP_W || warp[fault_bit] != fault_value[0]) usable[k].push_back(j);
      end
    end

    // ---------------------------------------------------------------- parked warps at BIST entry
    for (int i = 0; i < 6; i++) begin
      sm = i % SMS;
      while (usable[sm].size() < MAX_WAYS + 1) sm = (sm + 1) % SMS;
      for (int n = 0; n < way + 1 + i / 4 && n < ways; n++) begin
        parks.push_back(park_shared(sm, usable[sm].pop_front(), 1'b0, PRED_EQ,
                                    shared_sector(bank, 40 + i, 10'h2A0 + n), 3'(n), 64'h600D_0000 + i));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b == bank) continue;
      sm = b;
      while (usable[sm].size() == 0) sm = (sm + 1) % SMS;
      parks.push_back(park_global(sm, usable[sm].pop_front(), 1'b1, PRED_GE_U, global_sector(b, 40, 32'h2A_0000),
                                  3'd2, 64'hFFFF_FFFF_FFFF_FFF0));
    end
    wait_queues_empty();
    step(20);
    foreach (parks[i]) expect_parked(parks[i].sm * 64 + int'(parks[i].warp), "park before BIST");

    // ---------------------------------------------------------------- run with live snoops
    traffic(1'b1, 20, 10, 0, 0, 0);
    step(40);
    bist_start(written);
    bist_wait_drain_timeout(written, seen, clear_start);
    bist_check_drain_timeout(renaming, seen, clear_start);
    bist_check_fault(macro, written);
    traffic(1'b0);

    // ---------------------------------------------------------------- warps left parked
    foreach (parks[i]) begin
      warp = parks[i].sm * 64 + int'(parks[i].warp);
      if (model.is_lost(warp)) lost.push_back(warp);
    end
    $display("NOTE BIST flush wakes renamed %0d, warps left parked %0d: %p", model.renamed_total, lost.size(), lost);
    if (renaming && lost.size() == 0) fail($sformatf("no parked warp lost its wake to the fault in macro %0d", macro));
    if (lost.size() != model.lost_count()) fail("a warp left parked by BIST was not parked by this test");
    step(200);
    reg_read(REG_BIST_STATUS, data);
    if (data[BIST_DRAIN_TIMEOUT] !== model.drain_blocked()) begin
      fail($sformatf("BIST_STATUS 0x%08h 200 cycles after the run, DRAIN_TIMEOUT expected %0d", data,
                     model.drain_blocked()));
    end

    // ---------------------------------------------------------------- a lost warp parks again
    if (lost.size() > 0) begin
      again = park_shared(lost[0] / 64, lost[0] % 64, 1'b0, PRED_EQ, shared_sector((bank + 1) % BANKS, 50, 10'h2B0),
                          3'd0, 64'h1);
      wait_accepted(again);
      step(20);
      check_status("park of a warp whose BIST flush wake was lost");
      if (!model.park_err) fail("the model took the park of a lost warp as no protocol error");
      reg_write(REG_STATUS, 32'h1);
      check_status("STATUS cleared");
    end

    // ---------------------------------------------------------------- the next run clears DRAIN_TIMEOUT at its start
    bist_start(written);
    bist_wait_drain_timeout(written, seen, clear_start);
    bist_check_drain_timeout(model.drain_blocked(), seen, clear_start);
    bist_check_fault(macro, written);

    // ---------------------------------------------------------------- a core reset frees the lost warps
    if (lost.size() > 0) begin
      hold_reset(1'b1, 1'b0, hclk_period * (RESET_HCLK + 2));
      wait_ready(40);
      wait_register_okay(6);
      reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
      again = park_shared(lost[0] / 64, lost[0] % 64, 1'b0, PRED_EQ, shared_sector((bank + 1) % BANKS, 50, 10'h2B0),
                          3'd0, 64'h1);
      wait_armed(again);
      expect_parked(lost[0], "park after the core reset");
      stage_snoop(lost[0] / 64, 1'b0, shared_sector((bank + 1) % BANKS, 50, 10'h2B0), '1,
                  sector_with(1'b0, 3'd0, 64'h1));
      wait_woken(lost[0], model.wakes[lost[0]], 40);
      expect_reason(lost[0], REASON_WRITE, "park after the core reset");
      check_status("park after the core reset");
    end
  endtask

  // One BIST run that must find the planted fault in the given macro alone.
  task automatic bist_expect_fault(int macro);
    longint written;

    bist_start(written);
    bist_check_fault(macro, written);
  endtask

  task automatic bist_check_fault(int macro, longint written);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    longint      done_cycle;
    int          limit;

    bist_wait_done(written + 6000, done_cycle, status);
    traffic(1'b0);
    $display("NOTE BIST with a fault in macro %0d: DONE seen %0d cycles after START", macro, done_cycle - written);
    expected = 32'h0000_000A | (32'(macro) << 8) | (32'(model.drain_blocked()) << BIST_DRAIN_TIMEOUT);
    if (status !== expected) begin
      fail($sformatf("BIST_STATUS 0x%08h with a fault in macro %0d, expected 0x%08h", status, macro, expected));
    end
    reg_expect(REG_BIST_FAIL0, macro < 32 ? 32'h1 << macro : 32'h0, "fail mask 0");
    reg_expect(REG_BIST_FAIL1, macro >= 32 ? 32'h1 << (macro - 32) : 32'h0, "fail mask 1");
    reg_read(REG_BIST_CYCLES, data);
    $display("NOTE BIST_CYCLES %0d, park ready low for %0d cycles", data, bist_ready_high - bist_ready_low);
    limit = model.drain_blocked() ? BIST_BLOCKED_CYCLES : BIST_RUN_CYCLES;
    if (data < BIST_DIR_CYCLES || data >= limit) fail($sformatf("BIST_CYCLES %0d, limit %0d", data, limit));
    if (longint'(data) > bist_ready_high - bist_ready_low + 2 ||
        longint'(data) < bist_ready_high - bist_ready_low - 2) begin
      fail($sformatf("BIST_CYCLES %0d against %0d cycles of park ready low", data, bist_ready_high - bist_ready_low));
    end
  endtask

  // ============================================================================
  // Registers
  // ============================================================================

  task automatic test_registers();
    logic [11:0]     mapped [12];
    logic [31:0]     data;
    logic [31:0]     previous [12];
    logic [31:0]     lookups [2];
    logic [31:0]     drops [2];
    logic [31:0]     overflows [2];
    logic [17:0]     sector;
    wam_park_request request;
    wam_ahb_result   result;
    int              id;
    int              waiter_before;

    model.contention_slack = SLACK_DIRECTED;
    mapped = '{REG_ID, REG_EPOCH, REG_STATUS, REG_ERR_WARP, REG_BIST_CTRL, REG_BIST_STATUS, REG_BIST_FAIL0,
               REG_BIST_FAIL1, REG_BIST_CYCLES, REG_LOOKUPS, REG_DROPS, REG_OVERFLOWS};

    // ---------------------------------------------------------------- reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_EPOCH, EPOCH_RESET, "reset value");
    reg_expect(REG_STATUS, 32'h0, "reset value");
    reg_expect(REG_ERR_WARP, 32'h0, "reset value");
    reg_expect(REG_BIST_STATUS, 32'h0, "reset value");
    reg_expect(REG_BIST_FAIL0, 32'h0, "reset value");
    reg_expect(REG_BIST_FAIL1, 32'h0, "reset value");
    reg_expect(REG_BIST_CYCLES, 32'h0, "reset value");
    reg_expect(REG_LOOKUPS, 32'h0, "reset value");
    reg_expect(REG_DROPS, 32'h0, "reset value");
    reg_expect(REG_OVERFLOWS, 32'h0, "reset value");
    reg_read(REG_BIST_CTRL, data);

    // ---------------------------------------------------------------- EPOCH holds 16 bits
    reg_write(REG_EPOCH, 32'hFFFF_FFFF);
    reg_expect(REG_EPOCH, 32'h0000_FFFF, "EPOCH");
    reg_write(REG_EPOCH, 32'h1234_A5A5);
    reg_expect(REG_EPOCH, 32'h0000_A5A5, "EPOCH");
    reg_write(REG_EPOCH, 32'h0000_5A5A);
    reg_expect(REG_EPOCH, 32'h0000_5A5A, "EPOCH");

    // ---------------------------------------------------------------- read-only registers ignore writes
    for (int i = 0; i < 12; i++) reg_read(mapped[i], previous[i]);
    foreach (mapped[i]) begin
      if (mapped[i] inside {REG_EPOCH, REG_STATUS}) continue;
      reg_write(mapped[i], mapped[i] == REG_BIST_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 12; i++) begin
      if (mapped[i] inside {REG_BIST_CTRL}) continue;
      reg_expect(mapped[i], previous[i], "register after a write to read-only registers");
    end
    step(4);
    for (int k = 0; k < SMS; k++) begin
      if (park_ready[k] !== 1'b1) fail("BIST_CTRL write without START stopped the park ports");
    end

    // ---------------------------------------------------------------- unmapped addresses and sizes
    foreach (mapped[i]) begin
      for (int bit_index = 6; bit_index < 12; bit_index++) begin
        if (bit_index % 2 == i % 2) reg_expect_error(mapped[i] | (12'h1 << bit_index), 1'b0, '0, 3'd2, "alias");
      end
    end
    reg_expect_error(12'h024, 1'b0, '0, 3'd2, "unmapped");
    reg_expect_error(12'h028, 1'b1, 32'h1, 3'd2, "unmapped");
    reg_expect_error(12'h02C, 1'b0, '0, 3'd2, "unmapped");
    reg_expect_error(12'h03C, 1'b1, 32'h1, 3'd2, "unmapped");
    reg_expect_error(12'hFFC, 1'b0, '0, 3'd2, "unmapped");
    reg_expect_error(REG_EPOCH | 12'h800, 1'b1, 32'h0000_0777, 3'd2, "alias write");
    reg_expect_error(REG_EPOCH | 12'h040, 1'b1, 32'h0000_0777, 3'd2, "alias write");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_expect_error(REG_EPOCH, size % 2 == 1, 32'h0000_0666, 3'(size), "size");
    end
    reg_expect_error(REG_BIST_CTRL, 1'b1, 32'h1, 3'd1, "size");
    reg_expect(REG_EPOCH, 32'h0000_5A5A, "EPOCH after erroneous writes");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST after erroneous writes");

    // ---------------------------------------------------------------- IDLE, BUSY, unselected and held transfers
    id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0111, 3'd2, 2'd0, 1'b1);
    ahb.wait_result(id, result);
    id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0222, 3'd2, 2'd1, 1'b1);
    ahb.wait_result(id, result);
    id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0333, 3'd2, 2'd2, 1'b0);
    ahb.wait_result(id, result);
    reg_expect(REG_EPOCH, 32'h0000_5A5A, "EPOCH after IDLE, BUSY and unselected writes");
    ahb.hold_not_ready = 1'b1;
    id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0444, 3'd2, 2'd2, 1'b1);
    repeat (6) @(posedge hclk);
    #(hclk_period * 0.1);
    ahb.hold_not_ready = 1'b0;
    ahb.wait_result(id, result);
    if (result.error) fail("write after hready low answered ERROR");
    model.epoch_written(32'h0000_0444, cycle);
    reg_expect(REG_EPOCH, 32'h0000_0444, "EPOCH after a write held by hready");

    // ---------------------------------------------------------------- back-to-back transfers
    id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0555, 3'd2, 2'd2, 1'b1);
    void'(ahb.post(REG_EPOCH, 1'b0, '0, 3'd2, 2'd2, 1'b1));
    ahb.wait_result(id, result);
    ahb.wait_result(id + 1, result);
    if (result.error || result.rdata !== 32'h0000_0555) begin
      fail($sformatf("read behind a write reads 0x%08h", result.rdata));
    end
    reg_write(REG_EPOCH, EPOCH_RESET);
    step(2);

    // ---------------------------------------------------------------- every set is empty after reset
    read_counters(lookups[0], drops[0], overflows[0]);
    step(1);
    for (int t = 0; t < SETS; t++) begin
      for (int k = 0; k < SMS; k++) stage_snoop(k, 1'b0, shared_sector((t + k) % BANKS, t, 10'h1), '1, rng.wide());
      step(1);
    end
    step(20);
    read_counters(lookups[1], drops[1], overflows[1]);
    step(1);
    if (drops[1] - drops[0] != WARPS) begin
      fail($sformatf("DROPS rose by %0d for one event to each of the %0d empty sets", drops[1] - drops[0], WARPS));
    end
    if (lookups[1] != lookups[0]) fail($sformatf("LOOKUPS rose by %0d with nothing parked", lookups[1] - lookups[0]));

    // ---------------------------------------------------------------- counters with one waiter
    sector  = shared_sector(2, 17, 10'h2C3);
    request = park_shared(0, 9, 1'b0, PRED_EQ, sector, 3'd2, 64'h4242);
    wait_armed(request);
    step(20);
    read_counters(lookups[0], drops[0], overflows[0]);
    step(1);
    for (int i = 0; i < 5; i++) begin
      stage_snoop(1, 1'b0, sector, '1, rng.wide());
      step(2);
    end
    for (int i = 0; i < 3; i++) begin
      stage_l2_write(L2_OP_STORE, global_sector(2, 17, 32'h9999 + i), '1, rng.wide());
      step(2);
    end
    for (int i = 0; i < 4; i++) begin
      stage_snoop(3, 1'b0, global_sector(1, 18 + i, 10'h0), '1, rng.wide());
      step(2);
    end
    step(20);
    read_counters(lookups[1], drops[1], overflows[1]);
    step(1);
    if (lookups[1] - lookups[0] != 8) fail($sformatf("LOOKUPS rose by %0d for 8 events to an occupied set",
                                                     lookups[1] - lookups[0]));
    if (drops[1] - drops[0] != 4) fail($sformatf("DROPS rose by %0d for 4 events to empty sets", drops[1] - drops[0]));
    if (overflows[1] != overflows[0]) fail("OVERFLOWS rose without contention");
    expect_parked(9, "events that miss the waiter");

    // ---------------------------------------------------------------- overflow flushes the set
    waiter_before = model.wakes[9];
    for (int t = 0; t < 4; t++) begin
      for (int k = 1; k < SMS; k++) stage_snoop(k, 1'b0, sector, '1, rng.wide());
      stage_l2_write(L2_OP_STORE, global_sector(2, 17, 32'h7777 + t), '1, rng.wide());
      step(1);
    end
    step(200);
    read_counters(lookups[0], drops[0], overflows[0]);
    step(1);
    if (overflows[0] == overflows[1]) fail("no overflow counted for 16 events to one bank in 4 cycles");
    if (drops[0] != drops[1]) fail("events to an occupied set dropped");
    if (lookups[0] - lookups[1] + overflows[0] - overflows[1] > 16 || lookups[0] - lookups[1] < 4) begin
      fail($sformatf("%0d lookups and %0d overflows for 16 events", lookups[0] - lookups[1],
                     overflows[0] - overflows[1]));
    end
    if (overflows[0] != overflows[1]) begin
      expect_wake_count(9, waiter_before + 1, "waiter of a flushed set");
      expect_reason(9, REASON_SPURIOUS, "waiter of a flushed set");
    end

    // ---------------------------------------------------------------- protocol errors
    check_status("before errors");
    request = park_shared(1, 5, 1'b0, PRED_EQ, shared_sector(3, 30, 10'h77), 3'd1, 64'h31);
    wait_armed(request);
    step(10);
    request = park_shared(1, 5, 1'b1, PRED_NE, shared_sector(0, 31, 10'h78), 3'd0, 64'h0);
    wait_accepted(request);
    step(30);
    check_status("after a park of a parked warp");
    reg_expect(REG_ERR_WARP, 32'h45, "ERR_WARP after a park of a parked warp");
    request = reserved_op(1, 5, 2'd2);
    wait_accepted(request);
    request = reserved_op(3, 7, 2'd2);
    wait_accepted(request);
    request = reserved_op(2, 9, 2'd3);
    wait_accepted(request);
    step(30);
    check_status("after reserved ops");
    reg_read(REG_ERR_WARP, data);
    $display("NOTE ERR_WARP 0x%02h after a park error of warp 0x45 and reserved ops of warps 0x45, 0xC7 and 0x89",
             data);
    reg_write(REG_STATUS, 32'h1);
    check_status("after clearing PARK_ERR");
    reg_write(REG_STATUS, 32'hFFFF_FFFC);
    check_status("after writing reserved STATUS bits");
    reg_write(REG_STATUS, 32'h0);
    check_status("after writing 0 to STATUS");
    reg_write(REG_STATUS, 32'h2);
    check_status("after clearing OP_ERR");
    step(2);
    expect_parked(64 + 5, "parked warp after an erroneous park and a reserved op");
    waiter_before = model.wakes[64 + 5];
    stage_snoop(1, 1'b0, shared_sector(3, 30, 10'h77), '1, sector_with(1'b0, 3'd1, 64'h31));
    wait_woken(64 + 5, waiter_before, 30);
    step(40);
    expect_wake_count(64 + 5, waiter_before + 1, "warp after an erroneous park");
    drain(200);
  endtask

  // ============================================================================
  // Wake port
  // ============================================================================

  task automatic park_group(int sm, int first, int count, logic [17:0] sector, logic [63:0] value);
    for (int j = 0; j < count; j++) void'(park_shared(sm, first + j, 1'b0, PRED_EQ, sector, 3'd4, value));
  endtask

  task automatic store_group(int sm, logic [17:0] sector, logic [63:0] value);
    stage_snoop(sm, 1'b0, sector, '1, sector_with(1'b0, 3'd4, value));
    step(1);
  endtask

  task automatic test_wake_port();
    logic [17:0]     sectors [4];
    int              pending [$];
    int              next_warp;
    int              last_sent;
    int              count;
    int              index;
    int              previous [8];
    int              timeouts [7];
    longint          spread;
    wam_park_request request;
    wam_park_request requests [$];

    model.contention_slack = SLACK_DIRECTED;
    model.timeout_slack    = 4;
    for (int i = 0; i < 4; i++) sectors[i] = shared_sector(i, 40 + i, 10'h1C0 + i);

    // ---------------------------------------------------------------- eight credits, then cyclic warp order
    park_group(1, 20, 4, sectors[0], 64'h1);
    park_group(1, 24, 4, sectors[1], 64'h1);
    park_group(1, 50, 4, sectors[2], 64'h1);
    park_group(1, 10, 4, sectors[3], 64'h1);
    wait_queues_empty();
    step(20);
    credit_hold[1] = 1'b1;
    credit_due[1].delete();
    wake_log_warp.delete();
    wake_log_cycle.delete();
    wake_log_on = 1'b1;
    store_group(1, sectors[0], 64'h1);
    store_group(1, sectors[1], 64'h1);
    step(20);
    store_group(1, sectors[2], 64'h1);
    step(10);
    store_group(1, sectors[3], 64'h1);
    step(30);
    if (wake_log_warp.size() != WAKE_CREDITS) begin
      fail($sformatf("%0d wakes left SM1 with %0d credits", wake_log_warp.size(), WAKE_CREDITS));
    end
    last_sent = wake_log_warp[wake_log_warp.size() - 1] - 64;
    pending   = '{10, 11, 12, 13, 50, 51, 52, 53};
    credit_due[1].delete();
    while (pending.size() > 0) begin
      wake_log_warp.delete();
      credit_extra[1] = 1;
      step(12);
      if (wake_log_warp.size() != 1) begin
        fail($sformatf("one returned credit released %0d wakes", wake_log_warp.size()));
        break;
      end
      next_warp = pending[0];
      foreach (pending[i]) if ((pending[i] - last_sent + 63) % 64 < (next_warp - last_sent + 63) % 64) next_warp = pending[i];
      if (wake_log_warp[0] != 64 + next_warp) begin
        fail($sformatf("credit released warp %0d while warp %0d of SM1 came next after warp %0d", wake_log_warp[0],
                       64 + next_warp, 64 + last_sent));
      end
      last_sent = wake_log_warp[0] - 64;
      foreach (pending[i]) if (64 + pending[i] == wake_log_warp[0]) begin
        pending.delete(i);
        break;
      end
    end
    credit_due[1].delete();

    // ---------------------------------------------------------------- credits above eight are dropped
    for (int i = 0; i < 4; i++) begin
      credit_extra[1] = 4;
      step(4);
    end
    park_group(1, 30, 4, sectors[0], 64'h2);
    park_group(1, 34, 4, sectors[1], 64'h2);
    park_group(1, 38, 4, sectors[2], 64'h2);
    wait_queues_empty();
    step(20);
    wake_log_warp.delete();
    store_group(1, sectors[0], 64'h2);
    store_group(1, sectors[1], 64'h2);
    store_group(1, sectors[2], 64'h2);
    step(30);
    count = wake_log_warp.size();
    if (count != WAKE_CREDITS) fail($sformatf("%0d wakes left SM1 after 16 credits were returned to an empty counter",
                                              count));
    credit_due[1].delete();
    wake_log_warp.delete();
    credit_extra[1] = 3;
    step(15);
    if (wake_log_warp.size() != 3) fail($sformatf("three returned credits released %0d wakes", wake_log_warp.size()));
    credit_extra[1] = 1;
    step(15);
    wake_log_on    = 1'b0;
    credit_hold[1] = 1'b0;
    credit_due[1].delete();
    credit_extra[1] = WAKE_CREDITS;
    step(10);
    if (model.parked_count() != 0) fail($sformatf("%0d warps still parked after the credit test",
                                                  model.parked_count()));

    // ---------------------------------------------------------------- every warp of every SM leaves in cyclic order
    // Word g holds warps g, g + 16, g + 32 and g + 48, and the words are
    // written in reverse order, so arrival order is not warp order.
    for (int sm = 0; sm < SMS; sm++) begin
      for (int g = 0; g < 16; g++) begin
        for (int q = 0; q < 4; q++) begin
          void'(park_shared(sm, g + 16 * q, 1'b0, PRED_EQ, shared_sector(g % 4, 24 + g / 4, 10'h2C0), 3'd3, 64'h77));
        end
      end
      wait_queues_empty();
      step(20);
      credit_hold[sm] = 1'b1;
      credit_due[sm].delete();
      wake_log_warp.delete();
      wake_log_on = 1'b1;
      for (int g = 15; g >= 0; g--) begin
        stage_snoop(sm, 1'b0, shared_sector(g % 4, 24 + g / 4, 10'h2C0), '1, sector_with(1'b0, 3'd3, 64'h77));
        step(2);
      end
      step(30);
      if (wake_log_warp.size() != WAKE_CREDITS) fail($sformatf("%0d wakes left SM%0d with %0d credits",
                                                               wake_log_warp.size(), sm, WAKE_CREDITS));
      last_sent = wake_log_warp[wake_log_warp.size() - 1] % 64;
      pending.delete();
      for (int j = 1; j <= 64; j++) if (model.is_parked(sm * 64 + (last_sent + j) % 64)) pending.push_back((last_sent + j) % 64);
      while (pending.size() > 0) begin
        wake_log_warp.delete();
        credit_extra[sm] = 4;
        step(8);
        count = pending.size() < 4 ? pending.size() : 4;
        if (wake_log_warp.size() != count) begin
          fail($sformatf("four returned credits released %0d wakes of SM%0d with %0d waiting", wake_log_warp.size(), sm,
                         pending.size()));
          break;
        end
        for (int i = 0; i < count; i++) begin
          if (wake_log_warp[i] != sm * 64 + pending[i]) begin
            fail($sformatf("SM%0d released warp %0d as wake %0d of a group while warp %0d came next in cyclic order", sm,
                           wake_log_warp[i] % 64, i, pending[i]));
          end
        end
        for (int i = 0; i < count; i++) void'(pending.pop_front());
      end
      wake_log_on     = 1'b0;
      credit_hold[sm] = 1'b0;
      credit_due[sm].delete();
      credit_extra[sm] = WAKE_CREDITS;
      step(10);
    end

    // ---------------------------------------------------------------- wakes on both sides of the last warp sent
    // Seven warps of group 3 and then warp 30 use up the credits, so the rest
    // of group 1 waits split around the last warp sent. Warp 31 must leave
    // first and warps 16 to 29 follow from the wrapped part of the group, two
    // or more of them in the first cycle.
    for (int sm = 0; sm < SMS; sm++) begin
      park_group(sm, 48, 4, shared_sector(0, 44, 10'h1A0), 64'h3C);
      park_group(sm, 52, 3, shared_sector(1, 44, 10'h1A0), 64'h3C);
      park_group(sm, 30, 1, shared_sector(2, 44, 10'h1A0), 64'h3C);
      wait_queues_empty();
      step(20);
      credit_hold[sm] = 1'b1;
      credit_due[sm].delete();
      wake_log_warp.delete();
      wake_log_on = 1'b1;
      store_group(sm, shared_sector(0, 44, 10'h1A0), 64'h3C);
      store_group(sm, shared_sector(1, 44, 10'h1A0), 64'h3C);
      step(20);
      store_group(sm, shared_sector(2, 44, 10'h1A0), 64'h3C);
      step(20);
      if (wake_log_warp.size() != WAKE_CREDITS) begin
        fail($sformatf("%0d wakes left SM%0d with %0d credits", wake_log_warp.size(), sm, WAKE_CREDITS));
      end else if (wake_log_warp[WAKE_CREDITS - 1] != sm * 64 + 30) begin
        fail($sformatf("SM%0d sent warp %0d last instead of warp 30", sm, wake_log_warp[WAKE_CREDITS - 1] % 64));
      end

      park_group(sm, 16, 4, shared_sector(0, 45, 10'h1A0), 64'h3D);
      park_group(sm, 20, 4, shared_sector(1, 45, 10'h1A0), 64'h3D);
      park_group(sm, 24, 4, shared_sector(2, 45, 10'h1A0), 64'h3D);
      park_group(sm, 28, 2, shared_sector(3, 45, 10'h1A0), 64'h3D);
      park_group(sm, 31, 1, shared_sector(3, 45, 10'h1A0), 64'h3D);
      wait_queues_empty();
      step(20);
      wake_log_warp.delete();
      for (int q = 0; q < 4; q++) store_group(sm, shared_sector(q, 45, 10'h1A0), 64'h3D);
      step(30);
      if (wake_log_warp.size() != 0) fail($sformatf("%0d wakes left SM%0d with no credits", wake_log_warp.size(), sm));
      credit_due[sm].delete();

      // Cyclic order after warp 30
      pending = '{31};
      for (int w = 16; w < 30; w++) pending.push_back(w);
      while (pending.size() > 0) begin
        wake_log_warp.delete();
        credit_extra[sm] = 4;
        step(8);
        count = pending.size() < 4 ? pending.size() : 4;
        if (wake_log_warp.size() != count) begin
          fail($sformatf("four returned credits released %0d wakes of SM%0d with %0d waiting from warp %0d",
                         wake_log_warp.size(), sm, pending.size(), pending[0]));
          break;
        end
        for (int i = 0; i < count; i++) begin
          if (wake_log_warp[i] != sm * 64 + pending[i]) begin
            fail($sformatf("SM%0d released warp %0d as wake %0d of a group while warp %0d came next in cyclic order", sm,
                           wake_log_warp[i] % 64, i, pending[i]));
          end
        end
        for (int i = 0; i < count; i++) void'(pending.pop_front());
      end

      // Lost and repeated wakes
      wake_log_warp.delete();
      credit_extra[sm] = 4;
      step(8);
      if (wake_log_warp.size() != 0) fail($sformatf("SM%0d sent %0d wakes after group 1 had left", sm,
                                                    wake_log_warp.size()));
      for (int w = 16; w < 32; w++) begin
        if (model.is_parked(sm * 64 + w)) fail($sformatf("wake of SM%0d warp %0d never left the port", sm, w));
      end
      wake_log_on     = 1'b0;
      credit_hold[sm] = 1'b0;
      credit_due[sm].delete();
      credit_extra[sm] = WAKE_CREDITS;
      step(10);
    end

    // ---------------------------------------------------------------- every way of every set
    // Timeout 0 must never fire over more than 32 ticks, a write must wake the
    // way, and a timeout of 3 must fire in its window. The timeouts expire
    // while the parks still fill the bank's feed, so a set may wait 16 cycles
    // behind each rival set.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int phase = 0; phase < 2; phase++) begin
        reg_write(REG_EPOCH, phase == 0 ? 32'd4 : 32'd32);
        step(70);
        model.timeout_slack = FREE_PERIOD;
        for (int set = 0; set < SETS; set++) begin
          for (int w = 0; w < ways; w++) begin
            index = set * ways + w;
            if (index >= WARPS) continue;
            void'(park_shared(index / 64, index % 64, 1'b0, PRED_EQ, shared_sector(bank, set, 10'h300 + w), 3'(w),
                              64'h99,
                              phase == 0 ? 0 : 3));
          end
        end
        wait_queues_empty();
        if (phase == 0) begin
          step(40 * 4);
          if (model.parked_count() != SETS * ways) begin
            fail($sformatf("%0d of %0d waiters with timeout 0 left after 40 ticks in bank %0d", model.parked_count(),
                           SETS * ways, bank));
          end
          for (int t = 0; t < WARPS; t++) begin
            index = 64 * (t % 4) + t / 4;
            if (model.is_parked(index)) begin
              stage_snoop(index / 64, 1'b0, shared_sector(bank, index / ways, 10'h300 + index % ways), '1,
                          sector_with(1'b0, 3'(index % ways), 64'h99));
            end
            step(1);
          end
        end
        wait_all_woken(600);
      end
    end
    model.timeout_slack = 4;

    // ---------------------------------------------------------------- timeouts
    reg_write(REG_EPOCH, 32'd8);
    step(30);
    timeouts = '{1, 2, 3, 5, 8, 16, 31};
    foreach (timeouts[i]) begin
      requests.push_back(park_shared(2, i, i % 2, PRED_EQ, shared_sector(i % 4, 60, 10'h3E0 + i), 3'(i), 64'h5,
                                     timeouts[i]));
    end
    wait_queues_empty();
    wait_all_woken(31 * 8 + 200);
    foreach (timeouts[i]) expect_reason(128 + i, REASON_TIMEOUT, "timeout");
    requests.delete();

    // ---------------------------------------------------------------- epoch tick period
    // Probes parked at different phases of one epoch time out on ticks, so
    // their wakes lie a whole number of epochs apart.
    reg_write(REG_EPOCH, 32'd40);
    step(90);
    for (int j = 0; j < 6; j++) begin
      request = park_shared(2, 20 + j, 1'b0, PRED_EQ, shared_sector(j % 4, 59, 10'h3C0 + j), 3'd0, 64'h5, 2);
      wait_accepted(request);
      step(7);
    end
    wait_all_woken(200);
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        spread = (model.last_wake_cycle[148 + i] - model.last_wake_cycle[148 + j] + 400) % 40;
        if (spread > 2 && spread < 38) begin
          fail($sformatf("timeouts of warps %0d and %0d woke %0d cycles apart with EPOCH 40", 148 + i, 148 + j,
                         model.last_wake_cycle[148 + i] - model.last_wake_cycle[148 + j]));
        end
      end
    end

    // ---------------------------------------------------------------- EPOCH 0 stops the ticks
    reg_write(REG_EPOCH, 32'd0);
    step(70);
    request = park_shared(2, 10, 1'b0, PRED_EQ, shared_sector(1, 61, 10'h3E7), 3'd0, 64'h5, 1);
    void'(park_shared(2, 11, 1'b1, PRED_EQ, shared_sector(2, 61, 10'h3E7), 3'd0, 64'h5, 2));
    wait_queues_empty();
    step(400);
    expect_parked(128 + 10, "timeout with EPOCH 0");
    expect_parked(128 + 11, "timeout with EPOCH 0");
    reg_write(REG_EPOCH, 32'd16);
    wait_all_woken(200);
    expect_reason(128 + 10, REASON_TIMEOUT, "timeout after EPOCH restarts");

    // ---------------------------------------------------------------- removal races a timeout
    reg_write(REG_EPOCH, 32'd20);
    step(50);
    for (int j = 0; j < 8; j++) begin
      previous[j] = model.wakes[192 + j];
      request = park_shared(3, j, 1'b0, PRED_EQ, shared_sector(j % 4, 62, 10'h3D0 + j), 3'(j), 64'h5, 2);
      wait_accepted(request);
      step(20 + 3 * j);
      void'(remove_warp(3, j));
    end
    wait_queues_empty();
    wait_all_woken(200);
    for (int j = 0; j < 8; j++) expect_wake_count(192 + j, previous[j] + 1, "removal racing a timeout");

    // ---------------------------------------------------------------- every timeout counter loads for its own way
    // All 256 warps fill one bank, set by set, with timed waiters in every
    // other set. A counter that also loaded for another set's park would take
    // that park's timeout, so a timed waiter would never expire or an untimed
    // one would. The second round swaps the kinds and the order of the sets.
    reg_write(REG_EPOCH, 32'd64);
    step(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < SETS; i++) begin
          int set;
          set = round == 0 ? i : SETS - 1 - i;
          for (int k = 0; k < SMS; k++) begin
            void'(park_shared(k, set, 1'b0, PRED_EQ, shared_sector(bank, set, 10'h2E0 + bank), 3'(k), 64'h9,
                              set % 2 == round ? 7 : 0));
          end
        end
        wait_queues_empty();
        count = 0;
        for (int waited = 0; waited < 1000 && count < WARPS / 2; waited++) begin
          step(1);
          count = 0;
          for (int w = 0; w < WARPS; w++) if (w % 2 == round && !model.is_parked(w)) count++;
        end
        step(40);
        for (int w = 0; w < WARPS; w++) begin
          if ((w % 2 == round) == model.is_parked(w)) begin
            fail($sformatf("timeout counters of bank %0d: warp %0d (timeout %0d) %s", bank, w, w % 2 == round ? 7 : 0,
                           model.is_parked(w) ? "still parked" : "woken"));
            break;
          end
        end
        drain(400);
      end
    end
    reg_write(REG_EPOCH, EPOCH_RESET);
    step(20);
  endtask

  // ============================================================================
  // Races
  // ============================================================================

  task automatic test_races();
    wam_park_request request;
    wam_park_request other;
    wam_park_request requests [$];
    logic [17:0]     sector;
    logic [17:0]     busy_sector;
    logic [43:0]     l2_sector;
    int              previous;
    int              previous_other;
    longint          first;

    model.contention_slack = SLACK_DIRECTED;

    // ---------------------------------------------------------------- park behind lookups in flight on its set
    sector = shared_sector(1, 12, 10'h0C1);
    requests.push_back(park_shared(0, 1, 1'b0, PRED_EQ, sector, 3'd0, 64'h0));
    wait_accepted(requests[0]);
    request = park_shared(0, 2, 1'b0, PRED_EQ, sector, 3'd4, 64'h1);
    for (int t = 0; t < 60; t++) begin
      if (request.accepted && cycle == request.accept_cycle + ARM_CYCLES + 3) begin
        stage_snoop(0, 1'b0, sector, 32'h0000_F000, sector_with(1'b0, 3'd4, 64'h1));
      end else begin
        stage_snoop(0, 1'b1, sector, 32'h0000_000F, rng.wide());
      end
      step(1);
    end
    step(30);
    expect_wake_count(1, 1, "waiter on the atomic counter");
    expect_wake_count(2, 1, "park behind lookups in flight");
    requests.delete();

    // ---------------------------------------------------------------- a freed way taken at once by a new park
    sector = shared_sector(2, 20, 10'h0D2);
    for (int round = 0; round < 6; round++) begin
      request = park_shared(1, 10 + round, 1'b0, PRED_EQ, sector, 3'd1, 64'h10 + round);
      wait_armed(request);
      previous = model.wakes[64 + 10 + round];
      if (round % 2 == 0) begin
        stage_snoop(1, 1'b0, sector, '1, sector_with(1'b0, 3'd1, 64'h10 + round));
        step(round / 2);
      end else begin
        void'(remove_warp(1, 10 + round));
        step(round / 2 + 2);
      end
      other = park_shared(2, 10 + round, 1'b0, PRED_EQ, sector, 3'd6, 64'h20 + round);
      wait_accepted(other);
      wait_woken(64 + 10 + round, previous, 40);
      wait_until(other.accept_cycle + 40);
      expect_parked(128 + 10 + round, "park into a way freed just before");
      previous_other = model.wakes[128 + 10 + round];
      stage_snoop(2, 1'b0, sector, '1, sector_with(1'b0, 3'd6, 64'h20 + round));
      wait_woken(128 + 10 + round, previous_other, 40);
      step(20);
      expect_wake_count(64 + 10 + round, previous + 1, "warp whose way was taken");
    end

    // ---------------------------------------------------------------- two parks in one set, one value word
    l2_sector = global_sector(3, 25, 32'h00AB_C000);
    request = park_global(0, 20, 1'b0, PRED_EQ, l2_sector, 3'd2, 64'h1);
    other   = park_global(1, 20, 1'b0, PRED_EQ, l2_sector, 3'd2, 64'h2);
    wait_armed(request);
    wait_armed(other);
    stage_l2_write(L2_OP_STORE, l2_sector, '1, sector_with(1'b0, 3'd2, 64'h2));
    step(20);
    expect_wake_count(64 + 20, 1, "second park of a set");
    if (model.is_parked(20)) begin
      stage_l2_write(L2_OP_STORE, l2_sector, '1, sector_with(1'b0, 3'd2, 64'h1));
      wait_woken(20, 0, 40);
    end
    l2_sector = global_sector(0, 26, 32'h00AB_C001);
    request = park_global(2, 21, 1'b1, PRED_GE_U, l2_sector, 3'd0, 64'h100);
    other   = park_global(3, 21, 1'b0, PRED_EQ, l2_sector, 3'd5, 64'h3);
    wait_armed(request);
    wait_armed(other);
    stage_l2_write(L2_OP_STORE, l2_sector, 32'h0000_00FF, sector_with(1'b1, 3'd0, 64'h200));
    step(20);
    expect_wake_count(128 + 21, 1, "first park of a set, written after the second");
    stage_l2_write(L2_OP_STORE, l2_sector, 32'h00F0_0000, sector_with(1'b0, 3'd5, 64'h3));
    wait_woken(192 + 21, 0, 40);

    // ---------------------------------------------------------------- parks armed at P + 6 on a loaded bank
    for (int round = 0; round < 4; round++) begin
      sector  = shared_sector(2, 30 + round, 10'h0E0);
      busy_sector = shared_sector(2, 40 + round, 10'h0E1);
      requests.push_back(park_shared(3, 30 + round, 1'b0, PRED_EQ, busy_sector, 3'd0, 64'h5));
      wait_armed(requests[$]);
      request = park_shared(1, 30 + round, 1'b0, PRED_EQ, sector, 3'd3, 64'h9);
      for (int t = 0; t < 40; t++) begin
        stage_snoop(3, 1'b0, busy_sector, '1, sector_with(1'b0, 3'd0, 64'h6));
        stage_snoop(2, 1'b0, {busy_sector[17:8] ^ 10'h3, busy_sector[7:0]}, '1, rng.wide());
        if (request.accepted && cycle == request.accept_cycle + ARM_CYCLES) begin
          stage_snoop(1, 1'b0, sector, '1, sector_with(1'b0, 3'd3, 64'h9));
        end
        step(1);
      end
      step(80);
      expect_wake_count(64 + 30 + round, 1, "park armed on a loaded bank, written at P + 6");
    end
    drain(400);
    requests.delete();

    // ---------------------------------------------------------------- removal against the directory write
    for (int round = 0; round < 4; round++) begin
      sector  = shared_sector(round, 35, 10'h0F0 + round);
      request = park_shared(round, 40, 1'b0, PRED_EQ, sector, 3'd7, 64'h8);
      other   = remove_warp(round, 40);
      wait_accepted(other);
      wait_woken(round * 64 + 40, 0, 40);
      expect_reason(round * 64 + 40, REASON_REMOVED, "removal right behind its park");
    end
    for (int round = 0; round < 4; round++) begin
      sector  = shared_sector(round, 36, 10'h0F4 + round);
      previous  = model.wakes[round * 64 + 41];
      other   = remove_warp(round, 41);
      request = park_shared(round, 41, 1'b0, PRED_EQ, sector, 3'd7, 64'h8);
      wait_armed(request);
      step(30);
      expect_parked(round * 64 + 41, "park behind a removal of an idle warp");
      stage_snoop(round, 1'b0, sector, '1, sector_with(1'b0, 3'd7, 64'h8));
      wait_woken(round * 64 + 41, previous, 40);
      expect_reason(round * 64 + 41, REASON_WRITE, "park behind a removal of an idle warp");
    end
    for (int round = 0; round < 6; round++) begin
      sector  = shared_sector(round % 4, 37, 10'h0F8 + round);
      request = park_shared(0, 42 + round, 1'b0, PRED_EQ, sector, 3'd2, 64'h8);
      wait_armed(request);
      previous = model.wakes[42 + round];
      stage_snoop(0, 1'b0, sector, '1, sector_with(1'b0, 3'd2, 64'h8));
      step(round);
      void'(remove_warp(0, 42 + round));
      wait_woken(42 + round, previous, 40);
      step(30);
      expect_wake_count(42 + round, previous + 1, "removal racing a write wake");
    end

    // ---------------------------------------------------------------- busy banks do not hold back an idle one
    for (int j = 0; j < 8; j++) begin
      requests.push_back(park_shared(0, 50 + j, 1'b0, PRED_EQ, shared_sector(1, 50 + j, 10'h111), 3'd0, 64'h0));
    end
    request = park_shared(0, 60, 1'b0, PRED_EQ, shared_sector(2, 50, 10'h222), 3'd1, 64'hA);
    foreach (requests[i]) wait_armed(requests[i]);
    wait_armed(request);
    for (int t = 0; t < 60; t++) begin
      if (t == 30) begin
        stage_snoop(0, 1'b0, shared_sector(2, 50, 10'h222), '1, sector_with(1'b0, 3'd1, 64'hA));
      end else begin
        stage_snoop(0, 1'b0, shared_sector(1, 50 + t % 8, 10'h111), 32'hFFFF_FFF0, rng.wide());
      end
      stage_snoop(1, 1'b0, shared_sector(1, 50 + (t + 3) % 8, 10'h111), '1, rng.wide());
      stage_l2_write(L2_OP_STORE, global_sector(1, 50 + (t + 5) % 8, 32'h5555), '1, rng.wide());
      step(1);
    end
    step(20);
    expect_wake_count(60, 1, "waiter in an idle bank beside a busy one");
    drain(400);
    requests.delete();

    // ---------------------------------------------------------------- a timeout on a fully loaded bank
    // One lookup a cycle keeps the bank busy, so only the free cycle that the
    // router must leave in every 16 can serve the timeout. The lookups start
    // once the park has passed the feed. A park inside the stream would back
    // the one-entry queue up by one more cycle, and the overflow would then
    // flush the set and wake the warp spuriously.
    reg_write(REG_EPOCH, 32'd8);
    step(30);
    model.timeout_slack = 8;
    for (int bank = 0; bank < BANKS; bank++) begin
      request = park_shared(1, 50 + bank, 1'b0, PRED_EQ, shared_sector(bank, 44, 10'h1A0), 3'd0, 64'h3, 4);
      wait_accepted(request);
      wait_until(request.accept_cycle + PARK_FEED_LAST + 1);
      for (int t = 0; t < 150; t++) begin
        stage_snoop(0, 1'b0, shared_sector(bank, 44, 10'h1A1), '1, rng.wide());
        step(1);
      end
      step(30);
      expect_wake_count(64 + 50 + bank, 1, "timeout on a fully loaded bank");
      expect_reason(64 + 50 + bank, REASON_TIMEOUT, "timeout on a fully loaded bank");
    end
    model.timeout_slack = 32;
    reg_write(REG_EPOCH, EPOCH_RESET);
    step(2);

    // ---------------------------------------------------------------- five wakes for one SM in one cycle
    sector        = shared_sector(0, 45, 10'h333);
    l2_sector = global_sector(1, 45, 32'h4444);
    for (int j = 0; j < 4; j++) requests.push_back(park_shared(2, 20 + 2 * j, 1'b0, PRED_EQ, sector, 3'd1, 64'h3));
    requests.push_back(park_global(2, 5, 1'b0, PRED_EQ, l2_sector, 3'd1, 64'h3));
    foreach (requests[i]) wait_armed(requests[i]);
    wake_log_warp.delete();
    wake_log_cycle.delete();
    wake_log_on = 1'b1;
    stage_l2_write(L2_OP_STORE, l2_sector, '1, sector_with(1'b0, 3'd1, 64'h3));
    step(1);
    stage_snoop(2, 1'b0, sector, '1, sector_with(1'b0, 3'd1, 64'h3));
    step(25);
    wake_log_on = 1'b0;
    if (wake_log_warp.size() != 5) begin
      fail($sformatf("five waiters of SM2 gave %0d wakes", wake_log_warp.size()));
    end else begin
      if (wake_log_cycle[0] != wake_log_cycle[3] || wake_log_cycle[4] <= wake_log_cycle[3]) begin
        fail("five wakes of one SM in one cycle did not leave four then one");
      end
      if (wake_log_warp[0] != 128 + 5 || wake_log_warp[4] != 128 + 26) begin
        fail($sformatf("five wakes of SM2 left in the order %0d %0d %0d %0d %0d", wake_log_warp[0], wake_log_warp[1],
                       wake_log_warp[2], wake_log_warp[3], wake_log_warp[4]));
      end
    end
    requests.delete();

    // ---------------------------------------------------------------- park on a full set
    sector = shared_sector(3, 47, 10'h0AA);
    for (int j = 0; j < ways; j++) requests.push_back(park_shared(j % 4, 55, 1'b0, PRED_EQ, sector, 3'(j), 64'h1));
    foreach (requests[i]) wait_accepted(requests[i]);
    step(30);
    request = park_shared(0, 56, 1'b0, PRED_EQ, sector, 3'd7, 64'h1);
    wait_accepted(request);
    wait_woken(56, 0, 30);
    expect_reason(56, REASON_SPURIOUS, "park on a full set");
    for (int j = 0; j < ways; j++) expect_parked((j % 4) * 64 + 55, "waiter of a full set");
    drain(200);
    requests.delete();

    // ---------------------------------------------------------------- a full set in every group of eight
    // The bank looks up a set's free way in groups of eight sets, so a full
    // set of every group in every bank gets a fifth park, at a different place
    // in the group each time.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < 8; group++) begin
        sector = shared_sector(bank, 8 * group + (group + 3 * bank) % 8, 10'h2B0 + bank);
        for (int j = 0; j < ways; j++) requests.push_back(park_shared(j % 4, 32 + group, 1'b0, PRED_EQ, sector, 3'(j),
                                                                      64'h1));
      end
      foreach (requests[i]) wait_accepted(requests[i]);
      step(30);
      for (int group = 0; group < 8; group++) begin
        sector   = shared_sector(bank, 8 * group + (group + 3 * bank) % 8, 10'h2B0 + bank);
        previous = model.wakes[(group % 4) * 64 + 56];
        request  = park_shared(group % 4, 56, 1'b0, PRED_EQ, sector, 3'd7, 64'h1);
        wait_accepted(request);
        wait_woken((group % 4) * 64 + 56, previous, 30);
        expect_reason((group % 4) * 64 + 56, REASON_SPURIOUS, $sformatf("park on full set %0d of bank %0d",
                                                                          8 * group + (group + 3 * bank) % 8, bank));
      end
      drain(200);
      requests.delete();
    end

    // ---------------------------------------------------------------- a write behind a stream into its bank
    // SM0 writes a set of the bank in every cycle. Round robin over the
    // sources must still take a write of SM3, or one from l2_in, within a few
    // cycles, although SM0 always has the next write queued.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int source = 3; source <= SMS; source++) begin
        busy_sector = shared_sector(bank, 53, 10'h1D4 + bank);
        requests.push_back(park_shared(0, 58, 1'b0, PRED_EQ, busy_sector, 3'd0, 64'h5));
        if (source < SMS) begin
          sector  = shared_sector(bank, 52, 10'h1D0 + bank);
          request = park_shared(3, 58, 1'b0, PRED_EQ, sector, 3'd3, 64'h77);
        end else begin
          l2_sector = global_sector(bank, 52, 32'h00C0_5000 + bank);
          request   = park_global(1, 58, 1'b0, PRED_EQ, l2_sector, 3'd3, 64'h77);
        end
        foreach (requests[i]) wait_armed(requests[i]);
        wait_armed(request);
        step(4);
        previous = model.wakes[request.sm * 64 + 58];
        for (int t = 0; t < 80; t++) begin
          stage_snoop(0, 1'b0, busy_sector, 32'hFFFF_FFF0, rng.wide());
          if (t == 10 && source < SMS) begin
            stage_snoop(3, 1'b0, sector, '1, sector_with(1'b0, 3'd3, 64'h77));
          end else if (t == 10) begin
            stage_l2_write(L2_OP_STORE, l2_sector, '1, sector_with(1'b0, 3'd3, 64'h77));
          end
          if (t == 10) first = cycle;
          step(1);
        end
        step(20);
        expect_wake_count(request.sm * 64 + 58, previous + 1, $sformatf("write of source %0d behind a stream into bank %0d",
                                                                         source, bank));
        if (model.last_wake_cycle[request.sm * 64 + 58] > first + WAKE_BOUND + 1 + 8) begin
          fail($sformatf("write of source %0d behind a stream into bank %0d woke its waiter after %0d cycles", source,
                         bank, model.last_wake_cycle[request.sm * 64 + 58] - first));
        end
        drain(200);
        requests.delete();
      end
    end

    // ---------------------------------------------------------------- flush racing parks into the set
    sector = shared_sector(1, 48, 10'h0BB);
    for (int round = 0; round < 3; round++) begin
      request = park_shared(0, 30 + round, 1'b0, PRED_EQ, sector, 3'd0, 64'h6);
      for (int t = 0; t < 5; t++) begin
        for (int k = 1; k < SMS; k++) stage_snoop(k, 1'b0, sector, '1, rng.wide());
        stage_l2_write(L2_OP_STORE, global_sector(1, 48, 32'h6666 + t), '1, rng.wide());
        step(1);
      end
      wait_accepted(request);
      step(100);
      if (model.is_parked(30 + round)) begin
        stage_snoop(0, 1'b0, sector, '1, sector_with(1'b0, 3'd0, 64'h6));
        wait_woken(30 + round, model.wakes[30 + round], 40);
      end
    end
    drain(400);

    // ---------------------------------------------------------------- counterexamples of the Murphi models
    for (int crowd = 0; crowd < 3; crowd++) begin
      for (int k = 2; k <= 8; k++) begin
        for (int j = 0; j <= 4; j++) filter_race(k, j, crowd, 35 * crowd + 5 * (k - 2) + j);
      end
    end
    service_starved();
    drain(400);
  endtask

  // ============================================================================
  // Model-checking counterexamples
  // ============================================================================

  localparam int STREAM_WARPS  = 16;
  localparam int STREAM_DEPTH  = 3;
  localparam int STARVE_EPOCH  = 64;
  localparam int STARVE_CYCLES = 2000;
  localparam int SERVICE_BOUND = 30;

  int stream_live [SMS][$];
  int stream_next [SMS];
  int stream_requests;

  // Filter race: SM0 warp 1 is freed by the store of W = 2 while the park of
  // SM1 warp 0 on W is on its way to the bank. The set must stay in flight
  // for that park until the bank shows it, or the store of W = 1 is dropped
  // by the filter. With crowd 1 or 2, SM2, SM3 and SM0 present parks to
  // bank 0 in cycles P - 1 and P, in two orders, to push the directory's
  // choice of SM1 late.
  task automatic filter_race(int k, int j, int crowd, int index);
    logic [43:0]     sector;
    wam_park_request holder;
    wam_park_request late;
    wam_park_request others [$];
    longint          start;
    longint          first_store;
    longint          second_store;
    int              holder_wakes;
    int              late_wakes;
    int              other_wakes [$];
    string           what;

    what = $sformatf("filter race k %0d j %0d crowd %0d", k, j, crowd);
    sector = global_sector(0, 13, 32'h00F1_0000 + index);
    holder_wakes = model.wakes[1];
    late_wakes   = model.wakes[64];
    holder = park_global(0, 1, 1'b0, PRED_EQ, sector, 3'd3, 64'h2);
    wait_armed(holder);
    start = cycle + 10;

    // ---------------------------------------------------------------- store of W = 2 frees the holder
    wait_until(start - k);
    stage_l2_write(L2_OP_STORE, sector, word_mask(1'b0, 3'd3), sector_with(1'b0, 3'd3, 64'h2));
    first_store = cycle;

    // ---------------------------------------------------------------- park of SM1 in cycle P
    wait_until(start - 1);
    if (crowd == 1) begin
      others.push_back(park_global(2, 1, 1'b0, PRED_EQ, global_sector(0, 14, 32'h00F2_0000 + index), 3'd0, 64'h7));
      others.push_back(park_global(3, 1, 1'b0, PRED_EQ, global_sector(0, 15, 32'h00F3_0000 + index), 3'd0, 64'h7));
    end else if (crowd == 2) begin
      others.push_back(park_global(2, 1, 1'b0, PRED_EQ, global_sector(0, 14, 32'h00F2_0000 + index), 3'd0, 64'h7));
    end
    step(1);
    late = park_global(1, 0, 1'b0, PRED_EQ, sector, 3'd3, 64'h1);
    if (crowd == 1) begin
      others.push_back(park_global(0, 2, 1'b0, PRED_EQ, global_sector(0, 16, 32'h00F4_0000 + index), 3'd0, 64'h7));
    end else if (crowd == 2) begin
      others.push_back(park_global(3, 1, 1'b0, PRED_EQ, global_sector(0, 15, 32'h00F3_0000 + index), 3'd0, 64'h7));
      others.push_back(park_global(0, 2, 1'b0, PRED_EQ, global_sector(0, 16, 32'h00F4_0000 + index), 3'd0, 64'h7));
    end
    step(1);
    if (late.accept_cycle != start) fail($sformatf("%s: park of SM1 accepted in cycle %0d, presented in %0d", what,
                                                  late.accept_cycle, start));
    foreach (others[i]) begin
      if (others[i].accept_cycle != start - 1 + (crowd == 1 ? i / 2 : (i + 1) / 2)) begin
        fail($sformatf("%s: crowding park of SM%0d accepted in cycle %0d", what, others[i].sm,
                       others[i].accept_cycle));
      end
    end

    // ---------------------------------------------------------------- store of W = 1 in the armed window
    wait_until(late.accept_cycle + ARM_CYCLES - 1 + j);
    stage_l2_write(L2_OP_STORE, sector, word_mask(1'b0, 3'd3), sector_with(1'b0, 3'd3, 64'h1));
    second_store = cycle;
    step(WAKE_BOUND + 20);
    expect_wake_count(1, holder_wakes + 1, what);
    expect_reason(1, REASON_WRITE, what);
    if (model.last_wake_cycle[1] > first_store + WAKE_BOUND) begin
      fail($sformatf("%s: SM0 warp 1 woken %0d cycles after its store", what, model.last_wake_cycle[1] - first_store));
    end
    expect_wake_count(64, late_wakes + 1, what);
    expect_reason(64, REASON_WRITE, what);
    if (model.last_wake_cycle[64] > second_store + WAKE_BOUND) begin
      fail($sformatf("%s: SM1 warp 0 woken %0d cycles after its store", what,
                     model.last_wake_cycle[64] - second_store));
    end

    // ---------------------------------------------------------------- crowding parks removed
    foreach (others[i]) begin
      other_wakes.push_back(model.wakes[others[i].sm * 64 + int'(others[i].warp)]);
      void'(remove_warp(others[i].sm, int'(others[i].warp)));
    end
    foreach (others[i]) wait_woken(others[i].sm * 64 + int'(others[i].warp), other_wakes[i], 60);
    step(4);
  endtask

  // SM1 and SM2 keep one request each on their park ports: a park of an idle
  // warp into its own set of bank 0, or the removal of the warp parked
  // STREAM_DEPTH parks earlier. Every request takes a feed cycle of bank 0.
  function automatic void stream_cycle();
    int warp;
    int candidate;

    for (int sm = 1; sm <= 2; sm++) begin
      if (park_queue[sm].size() > 0 || park_current[sm] != null) continue;
      if (stream_live[sm].size() > STREAM_DEPTH) begin
        void'(remove_warp(sm, stream_live[sm].pop_front()));
        stream_requests++;
        continue;
      end
      warp = -1;
      for (int i = 0; i < STREAM_WARPS && warp < 0; i++) begin
        candidate = (stream_next[sm] + i) % STREAM_WARPS;
        if (model.is_parked(sm * 64 + candidate) || model.last_wake_cycle[sm * 64 + candidate] >= cycle) continue;
        foreach (stream_live[sm][q]) if (stream_live[sm][q] == candidate) candidate = -1;
        if (candidate >= 0) warp = candidate;
      end
      if (warp < 0) continue;
      stream_next[sm] = warp + 1;
      void'(park_shared(sm, warp, 1'b0, PRED_EQ, shared_sector(0, 16 * sm + warp, 10'h2A5), 3'(warp % 8),
                        64'hBAD0 + warp));
      stream_live[sm].push_back(warp);
      stream_requests++;
    end
  endfunction

  task automatic stream_stop();
    wait_queues_empty();
    for (int sm = 1; sm <= 2; sm++) begin
      while (stream_live[sm].size() > 0) void'(remove_warp(sm, stream_live[sm].pop_front()));
    end
    wait_queues_empty();
    wait_all_woken(100);
  endtask

  // Service starved: a stream of one park or removal a cycle into bank 0
  // must still leave the bank's kept feed cycle to its timeouts and flushes.
  // SM0 warp 0 parks again and again with timeout 1, at random phases of the
  // epoch, and each wake must come within SERVICE_BOUND cycles of the first
  // tick counted after its park. The bench does not see the ticks, so it
  // looks for one phase of the tick that places every wake that way.
  task automatic service_starved();
    wam_park_request request;
    longint          park_at [$];
    longint          wake_at [$];
    longint          stream_end;
    longint          rest_until;
    longint          burst;
    longint          tick;
    int              previous;
    int              feasible;
    bit              found;
    bit              placed;

    reg_write(REG_EPOCH, 32'(STARVE_EPOCH));
    step(20);
    model.timeout_slack = 8;
    for (int sm = 0; sm < SMS; sm++) begin
      stream_live[sm].delete();
      stream_next[sm] = 0;
    end
    stream_requests = 0;

    // ---------------------------------------------------------------- timeouts under the stream
    previous   = model.wakes[0];
    request    = park_shared(0, 0, 1'b0, PRED_EQ, shared_sector(0, 8, 10'h0C8), 3'd2, 64'h5, 1);
    wait_accepted(request);
    park_at.push_back(request.accept_cycle);
    stream_end = request.accept_cycle + 20 + STARVE_CYCLES;
    rest_until = NEVER;
    while (cycle < stream_end) begin
      if (cycle >= park_at[0] + 20) stream_cycle();
      if (request != null && request.accepted && park_at.size() == wake_at.size()) begin
        park_at.push_back(request.accept_cycle);
      end
      if (model.wakes[0] != previous) begin
        previous = model.wakes[0];
        wake_at.push_back(model.last_wake_cycle[0]);
        expect_reason(0, REASON_TIMEOUT, "SM0 warp 0 under the park stream");
        request    = null;
        rest_until = cycle + 4 + rng.below(STARVE_EPOCH);
      end
      if (request == null && cycle >= rest_until && cycle < stream_end - 200) begin
        request = park_shared(0, 0, 1'b0, PRED_EQ, shared_sector(0, 8, 10'h0C8), 3'd2, 64'h5, 1);
      end
      step(1);
    end
    $display("NOTE service starved: %0d stream requests in %0d cycles, %0d timeouts of SM0 warp 0", stream_requests,
             STARVE_CYCLES, wake_at.size());
    stream_stop();
    if (park_at.size() != wake_at.size()) fail("SM0 warp 0 still parked when the park stream ended");

    // ---------------------------------------------------------------- one tick phase for every wake
    feasible = 0;
    for (int phase = 0; phase < STARVE_EPOCH; phase++) begin
      placed = 1'b1;
      foreach (wake_at[i]) begin
        found = 1'b0;
        for (tick = wake_at[i] - SERVICE_BOUND; tick < wake_at[i]; tick++) begin
          if (tick % STARVE_EPOCH != phase) continue;
          if (tick >= park_at[i] + PARK_BANK_FIRST && tick <= park_at[i] + PARK_BANK_LAST + STARVE_EPOCH) found = 1'b1;
        end
        if (!found) placed = 1'b0;
      end
      if (placed) feasible++;
    end
    if (wake_at.size() > 0 && feasible == 0) begin
      fail($sformatf("no tick phase puts all %0d timeout wakes under the park stream within %0d cycles of a tick",
                     wake_at.size(), SERVICE_BOUND));
      foreach (wake_at[i]) $display("NOTE timeout %0d: parked %0d, woken %0d", i, park_at[i], wake_at[i]);
    end

    // ---------------------------------------------------------------- flush under the stream
    // Parks and removals go ahead of queued events, so once the stream runs
    // the second write of each source to bank 0 overflows its queue and marks
    // the set for flush.
    request = park_shared(0, 1, 1'b0, PRED_EQ, shared_sector(0, 9, 10'h0C9), 3'd1, 64'h5);
    wait_armed(request);
    previous = model.wakes[1];
    for (int t = 0; t < 30; t++) begin
      stream_cycle();
      step(1);
    end
    burst = cycle;
    for (int t = 0; t < 4; t++) begin
      stream_cycle();
      for (int k = 0; k < SMS; k++) stage_snoop(k, 1'b0, shared_sector(0, 9, 10'h1C9 + 4 * t + k), '1, rng.wide());
      stage_l2_write(L2_OP_STORE, global_sector(0, 9, 32'h0C90 + t), '1, rng.wide());
      step(1);
    end
    for (int t = 0; t < 400; t++) begin
      stream_cycle();
      step(1);
    end
    stream_stop();
    expect_wake_count(1, previous + 1, "waiter of a set flushed under the park stream");
    expect_reason(1, REASON_SPURIOUS, "waiter of a set flushed under the park stream");

    // The last write comes three cycles after the first, and its set's flush
    // bit is set at most three cycles after that.
    if (model.last_wake_cycle[1] > burst + 6 + SERVICE_BOUND) begin
      fail($sformatf("flush under the park stream woke its waiter %0d cycles after the writes began",
                     model.last_wake_cycle[1] - burst));
    end
    model.timeout_slack = 32;
    reg_write(REG_EPOCH, EPOCH_RESET);
    step(2);
  endtask

  // ============================================================================
  // Liveness under sustained traffic
  // ============================================================================

  localparam int          QUEUE_WAIT_LAST  = 85;
  localparam int          CREDIT_CYCLES    = 64;
  localparam int          STREAM_SM        = 3;
  localparam int          STREAM_WARP      = 26;
  localparam logic [63:0] STREAM_VALUE     = 64'h5EED_0000_0000_1A26;
  localparam int          FAIR_SM          = 3;
  localparam int          FAIR_WARPS       = 32;
  localparam int          FAIR_LATE        = 63;
  localparam int          CREDIT_GAP       = 4;
  localparam logic [63:0] FAIR_VALUE       = 64'h1234;

  // SM3 returns every credit in the next cycle, so its port always holds one: 11 + 85 + 64
  localparam int          STREAM_WAKE_LAST = SNOOP_WAKE_CYCLES + QUEUE_WAIT_LAST + CREDIT_CYCLES;
  // SM3 returns one credit in every fourth cycle, so 64 cycles with a credit span 256: 11 + 85 + 4 * 64
  localparam int          FAIR_WAKE_LAST   = SNOOP_WAKE_CYCLES + QUEUE_WAIT_LAST + CREDIT_GAP * CREDIT_CYCLES;

  bit     refused_stream_on;
  int     refused_next [SMS];
  int     refused_parks;
  bit     fair_stream_on;
  int     fair_next_park;
  int     fair_next_write [BANKS];
  longint fair_written [FAIR_WARPS];
  longint fair_skip_cycle;
  int     fair_writes;
  int     credit_paced_sm;

  // Warps 20 to 29 of every SM park on words of bank 0 set 9, which holds four
  // waiters, so each park is refused and its warp parks again once woken. A
  // warp that is parked elsewhere stays out of the stream, because parking it
  // again would be a protocol error.
  function automatic void refused_stream_cycle();
    int warp;
    int candidate;

    for (int sm = 0; sm < SMS; sm++) begin
      if (park_queue[sm].size() > 0 || park_current[sm] != null) continue;
      warp = -1;
      for (int i = 0; i < 10 && warp < 0; i++) begin
        candidate = 20 + (refused_next[sm] + i) % 10;
        if (model.is_parked(sm * 64 + candidate) || model.last_wake_cycle[sm * 64 + candidate] >= cycle) continue;
        warp = candidate;
      end
      if (warp < 0) continue;
      refused_next[sm] = warp - 20 + 1;
      void'(park_shared(sm, warp, 1'b0, PRED_EQ, shared_sector(0, 9, 10'h140 + warp), 3'(warp % 8), 64'h0));
      refused_parks++;
    end
  endfunction

  function automatic logic [17:0] fair_sector(int warp);
    return shared_sector(warp % BANKS, 24 + warp / BANKS, 10'h1F0);
  endfunction

  // SM3 parks warps 0 to 31 again as soon as they are woken, and in each cycle
  // writes the word of one armed waiter of bank (cycle mod 4), if it has one. A
  // bank sees one write in four cycles, so no queue overflows and no set is
  // flushed.
  function automatic void fair_stream_cycle();
    int        bank;
    int        warp;
    wam_waiter waiter;

    if (park_queue[FAIR_SM].size() == 0 && park_current[FAIR_SM] == null) begin
      for (int i = 0; i < FAIR_WARPS; i++) begin
        warp = (fair_next_park + i) % FAIR_WARPS;
        if (model.is_parked(FAIR_SM * 64 + warp) || model.last_wake_cycle[FAIR_SM * 64 + warp] >= cycle) continue;
        void'(park_shared(FAIR_SM, warp, 1'b0, PRED_EQ, fair_sector(warp), 3'(warp % 8), FAIR_VALUE));
        fair_next_park = warp + 1;
        break;
      end
    end

    if (cycle == fair_skip_cycle) return;
    bank = int'(cycle % BANKS);
    for (int i = 0; i < FAIR_WARPS / BANKS; i++) begin
      warp   = bank + BANKS * ((fair_next_write[bank] + i) % (FAIR_WARPS / BANKS));
      waiter = model.parked[FAIR_SM * 64 + warp];
      if (waiter == null) continue;
      if (waiter.arm_cycle > cycle || waiter.accept_cycle == fair_written[warp]) continue;
      stage_snoop(FAIR_SM, 1'b0, fair_sector(warp), word_mask(1'b0, 3'(warp % 8)),
                  sector_with(1'b0, 3'(warp % 8), FAIR_VALUE));
      fair_written[warp]    = waiter.accept_cycle;
      fair_next_write[bank] = warp / BANKS + 1;
      fair_writes++;
      break;
    end
  endfunction

  always @(cycle_start) begin
    if (refused_stream_on && rst_n === 1'b1) refused_stream_cycle();
    if (fair_stream_on && rst_n === 1'b1) fair_stream_cycle();
  end

  // One credit in every CREDIT_GAP cycles, and only for a wake already taken
  always @(cycle_start) begin
    if (credit_paced_sm >= 0 && cycle % CREDIT_GAP == 0 && credit_due[credit_paced_sm].size() > 0) begin
      void'(credit_due[credit_paced_sm].pop_front());
      credit_extra[credit_paced_sm]++;
    end
  end

  task automatic test_park_stream_lookup();
    wam_park_request holders [$];
    wam_park_request request;
    logic [17:0]     sector;
    logic [31:0]     lookups [2];
    logic [31:0]     drops [2];
    logic [31:0]     overflows [2];
    longint          start;
    longint          written;
    longint          stream_end;
    int              warp;
    int              previous;

    // The model's deadline for a contended write is the test's own bound.
    model.contention_slack  = STREAM_WAKE_LAST - WAKE_BOUND;
    credit_delay[STREAM_SM] = 0;
    warp  = STREAM_SM * 64 + STREAM_WARP;
    start = cycle;

    // ---------------------------------------------------------------- set 9 of bank 0 filled
    for (int k = 0; k < SMS; k++) begin
      holders.push_back(park_shared(k, 8, 1'b0, 4'd12, shared_sector(0, 9, 10'h0C0 + k), 3'(k), 64'h0));
    end

    // ---------------------------------------------------------------- SM3 warp 26 on set 21
    wait_until(start + 8);
    sector  = shared_sector(0, 21, 10'h1A2);
    request = park_shared(STREAM_SM, STREAM_WARP, 1'b1, PRED_EQ, sector, 3'd6, STREAM_VALUE);
    foreach (holders[i]) wait_accepted(holders[i]);
    wait_accepted(request);
    previous = model.wakes[warp];

    // ---------------------------------------------------------------- refused parks
    wait_until(start + 20);
    refused_parks     = 0;
    refused_next      = '{0, 0, 0, 0};
    refused_stream_on = 1'b1;
    wait_until(start + 120);
    read_counters(lookups[0], drops[0], overflows[0]);

    // ---------------------------------------------------------------- full write of the compare value
    wait_until(start + 220);
    stage_snoop(STREAM_SM, 1'b0, sector, word_mask(1'b1, 3'd6), sector_with(1'b1, 3'd6, STREAM_VALUE));
    written = cycle;
    while (model.wakes[warp] == previous && cycle <= written + STREAM_WAKE_LAST) step(1);
    if (model.wakes[warp] == previous) begin
      fail($sformatf("SM%0d warp %0d not woken within %0d cycles of its write under the park stream", STREAM_SM,
                     STREAM_WARP, STREAM_WAKE_LAST));
    end else begin
      expect_reason(warp, REASON_WRITE, "write under the park stream");
    end
    read_counters(lookups[1], drops[1], overflows[1]);
    if (lookups[1] - lookups[0] != 1 || drops[1] != drops[0] || overflows[1] != overflows[0]) begin
      fail($sformatf("LOOKUPS, DROPS and OVERFLOWS rose by %0d, %0d and %0d under the park stream, expected 1, 0, 0",
                     lookups[1] - lookups[0], drops[1] - drops[0], overflows[1] - overflows[0]));
    end

    // ---------------------------------------------------------------- stream stopped
    refused_stream_on = 1'b0;
    stream_end = cycle;
    wait_queues_empty();
    wait_woken(warp, previous, 200);
    $display("NOTE park stream lookup: %0d refused parks, write in cycle %0d, stream stopped in cycle %0d, %s",
             refused_parks, written, stream_end, model.wakes[warp] == previous ? "warp not woken" :
             $sformatf("warp woken in cycle %0d, %0d cycles after the write", model.last_wake_cycle[warp],
                       model.last_wake_cycle[warp] - written));
    credit_delay[STREAM_SM] = 3;
  endtask

  task automatic test_wake_order_fairness();
    wam_park_request request;
    longint          start;
    longint          written;
    longint          woken;
    longint          measured;
    int              warp;
    int              previous;
    int              others [2];

    // The model's deadline for a contended write is the test's own bound.
    model.contention_slack = FAIR_WAKE_LAST - WAKE_BOUND;
    warp  = FAIR_SM * 64 + FAIR_LATE;
    start = cycle;

    // ---------------------------------------------------------------- paced credits and streaming warps
    credit_hold[FAIR_SM] = 1'b1;
    credit_paced_sm      = FAIR_SM;
    fair_next_park       = 0;
    fair_next_write      = '{0, 0, 0, 0};
    fair_written         = '{default: -1};
    fair_skip_cycle      = -1;
    fair_writes          = 0;
    fair_stream_on       = 1'b1;

    // ---------------------------------------------------------------- warp 63 parks
    wait_until(start + 300);
    previous = model.wakes[warp];
    request  = park_shared(FAIR_SM, FAIR_LATE, 1'b0, PRED_EQ, fair_sector(FAIR_LATE), 3'(FAIR_LATE % 8), FAIR_VALUE);
    wait_accepted(request);

    // ---------------------------------------------------------------- its word written
    // The write takes the stream's turn of its own bank.
    written = request.accept_cycle + 12;
    while (written % BANKS != FAIR_LATE % BANKS) written++;
    fair_skip_cycle = written;
    wait_until(written);
    stage_snoop(FAIR_SM, 1'b0, fair_sector(FAIR_LATE), word_mask(1'b0, 3'(FAIR_LATE % 8)),
                sector_with(1'b0, 3'(FAIR_LATE % 8), FAIR_VALUE));
    others[0] = 0;
    for (int j = 0; j < FAIR_WARPS; j++) others[0] += model.wakes[FAIR_SM * 64 + j];
    while (model.wakes[warp] == previous && cycle <= written + FAIR_WAKE_LAST) step(1);
    measured  = cycle;
    others[1] = 0;
    for (int j = 0; j < FAIR_WARPS; j++) others[1] += model.wakes[FAIR_SM * 64 + j];
    if (model.wakes[warp] == previous) begin
      fail($sformatf("SM%0d warp %0d not woken within %0d cycles of its write, while %0d wakes of warps 0 to %0d left",
                     FAIR_SM, FAIR_LATE, FAIR_WAKE_LAST, others[1] - others[0], FAIR_WARPS - 1));
    end else begin
      expect_reason(warp, REASON_WRITE, "write behind a stream of wakes");
    end

    // ---------------------------------------------------------------- stream stopped, credits back
    fair_stream_on       = 1'b0;
    credit_paced_sm      = -1;
    credit_hold[FAIR_SM] = 1'b0;
    wait_queues_empty();
    wait_woken(warp, previous, 200);
    woken = model.wakes[warp] == previous ? -1 : model.last_wake_cycle[warp];
    $display("NOTE wake order fairness: %0d writes, write of warp %0d in cycle %0d, %0d wakes of warps 0 to %0d %s, %s",
             fair_writes, FAIR_LATE, written, others[1] - others[0], FAIR_WARPS - 1,
             $sformatf("in the next %0d cycles", measured - written),
             woken < 0 ? "warp not woken" : $sformatf("warp woken in cycle %0d, %0d cycles after the write", woken,
                                                      woken - written));
  endtask

  // ============================================================================
  // Cyclic flush and timeout order
  // ============================================================================

  localparam int          ORDER_BANK         = 1;
  localparam int          ORDER_SETS         = 8;
  localparam int          TIMED_WARPS        = 20;
  localparam int          LATE_SET           = 63;
  localparam int          LATE_WARP          = 50;
  localparam logic [63:0] LATE_VALUE         = 64'h0000_0000_5E70_0032;
  localparam logic [31:0] LOAD_MASK          = 32'hFFFF_FF00;
  localparam int          ORDER_EPOCH        = 16;
  localparam int          FLUSH_LOAD_AFTER   = 2200;
  localparam int          TIMEOUT_LOAD_AFTER = 2600;
  localparam int          ORDER_ATTEMPTS     = 8;

  // A marked set is flushed, and an expired waiter's timeout operation
  // starts, within 2,048 cycles. The 13-cycle snoop-to-wake bound covers the
  // rest, since it holds the way from a snoop to the feed and from the feed
  // to the wake port: 2,048 + 13.
  localparam int          ORDER_WAKE_LAST    = SCHEDULE_LAST + WAKE_BOUND;

  bit     order_load_on;
  bit     order_stream_on;
  int     order_sets      [$];
  int     stream_warp     [$];
  int     stream_set      [$];
  int     stream_timeout  [$];
  int     order_next      [SMS];
  int     order_held_sm;
  int     order_skip_sm;
  longint order_skip_cycle;
  int     order_reparks;

  function automatic logic [17:0] order_sector(int set);
    return shared_sector(ORDER_BANK, set, 10'h2C0 + set);
  endfunction

  function automatic void order_clear();
    order_sets.delete();
    stream_warp.delete();
    stream_set.delete();
    stream_timeout.delete();
    order_next       = '{0, 0, 0, 0};
    order_held_sm    = -1;
    order_skip_sm    = -1;
    order_skip_cycle = -1;
    order_reparks    = 0;
  endfunction

  // Waiters of the load watch word 0 of their sector and never see it true.
  function automatic void order_park(int sm, int warp, int set, int timeout);
    stream_warp.push_back(sm * 64 + warp);
    stream_set.push_back(set);
    stream_timeout.push_back(timeout);
    void'(park_shared(sm, warp, 1'b0, 4'd12, order_sector(set), 3'd0, 64'h0, timeout));
  endfunction

  // Every warp of the stream parks again once its wake has left and its
  // port has no other request waiting.
  function automatic void order_stream_cycle();
    int index;
    int warp;

    for (int sm = 0; sm < SMS; sm++) begin
      if (sm == order_held_sm || park_queue[sm].size() > 0 || park_current[sm] != null) continue;
      for (int i = 0; i < stream_warp.size(); i++) begin
        index = (order_next[sm] + i) % stream_warp.size();
        warp  = stream_warp[index];
        if (warp / 64 != sm || model.is_parked(warp) || model.last_wake_cycle[warp] >= cycle) continue;
        void'(park_shared(sm, warp % 64, 1'b0, 4'd12, order_sector(stream_set[index]), 3'd0, 64'h0,
                          stream_timeout[index]));
        order_next[sm] = index + 1;
        order_reparks++;
        break;
      end
    end
  endfunction

  // Each SM writes bytes 8 to 31 of its waiters' sector in one loaded set,
  // and l2_in stores the same bytes of a global sector in another. Bank 1
  // gets five events a cycle and takes one, so its queues stay full and the
  // events that find them full keep marking the loaded sets.
  function automatic void order_load_cycle();
    int set;

    for (int sm = 0; sm < SMS; sm++) begin
      if (sm == order_skip_sm && cycle == order_skip_cycle) continue;
      set = order_sets[(cycle + sm) % order_sets.size()];
      stage_snoop(sm, 1'b0, order_sector(set), LOAD_MASK, rng.wide());
    end
    set = order_sets[(cycle + SMS) % order_sets.size()];
    stage_l2_write(L2_OP_STORE, global_sector(ORDER_BANK, set, 32'h00C0_0000 + set), LOAD_MASK, rng.wide());
  endfunction

  always @(cycle_start) begin
    if (order_stream_on && rst_n === 1'b1) order_stream_cycle();
    if (order_load_on && rst_n === 1'b1) order_load_cycle();
  end

  // Eight sets of bank 1 below set 63 are kept marked for flush. Under
  // lowest-first order set 63 would not be flushed while the load lasts.
  task automatic test_flush_order_fairness();
    wam_park_request request;
    logic [31:0]     lookups [2];
    logic [31:0]     drops [2];
    logic [31:0]     overflows [2];
    longint          start;
    longint          written;
    longint          load_end;
    longint          woken;
    longint          park_at;
    int              slack;
    int              previous;
    int              attempts;

    // The model's deadline for the overflowed write is the test's own bound.
    slack = model.contention_slack;
    model.contention_slack = ORDER_WAKE_LAST - WAKE_BOUND;
    start = cycle;
    order_clear();
    for (int g = 0; g < ORDER_SETS; g++) order_sets.push_back(4 * g);

    // ---------------------------------------------------------------- four waiters in each loaded set
    for (int i = 0; i < SMS * ORDER_SETS; i++) begin
      wait_until(start + 40 + 2 * i);
      order_park(i % SMS, i / SMS, order_sets[i / SMS], 0);
    end
    order_stream_on = 1'b1;

    // ---------------------------------------------------------------- load
    wait_until(start + 104);
    order_load_on = 1'b1;
    read_counters(lookups[0], drops[0], overflows[0]);

    // ---------------------------------------------------------------- SM0 warp 50 on set 63 and its write
    // SM0's re-parks wait, so that the park is taken in its own cycle, and
    // the word is written 11 cycles after it. The bench cannot see whether
    // SM0's queue of bank 1 is full, so a write that is looked up instead,
    // and wakes the warp with reason write, is followed by another park and
    // write at a later phase of the queue.
    park_at  = start + 404;
    attempts = 0;
    do begin
      wait_until(park_at - 8);
      order_held_sm = 0;
      wait_until(park_at);
      previous = model.wakes[LATE_WARP];
      request  = park_shared(0, LATE_WARP, 1'b0, PRED_EQ, order_sector(LATE_SET), 3'd0, LATE_VALUE);
      wait_accepted(request);
      order_held_sm = -1;
      if (request.accept_cycle != park_at) begin
        fail($sformatf("park of SM0 warp %0d accepted in cycle %0d, presented in %0d", LATE_WARP,
                       request.accept_cycle, park_at));
      end
      order_skip_sm    = 0;
      order_skip_cycle = request.accept_cycle + 11;
      wait_until(order_skip_cycle);
      stage_snoop(0, 1'b0, order_sector(LATE_SET), word_mask(1'b0, 3'd0), sector_with(1'b0, 3'd0, LATE_VALUE));
      written = cycle;
      attempts++;
      while (model.wakes[LATE_WARP] == previous && cycle <= written + ORDER_WAKE_LAST) step(1);
      park_at = cycle + 8;
    end while (model.wakes[LATE_WARP] != previous && model.last_wake_reason[LATE_WARP] == REASON_WRITE &&
               attempts < ORDER_ATTEMPTS);
    load_end = written + FLUSH_LOAD_AFTER;
    wait_until(load_end);
    woken = model.wakes[LATE_WARP] == previous ? -1 : model.last_wake_cycle[LATE_WARP];
    read_counters(lookups[1], drops[1], overflows[1]);

    // ---------------------------------------------------------------- load stopped
    order_load_on   = 1'b0;
    order_stream_on = 1'b0;
    wait_queues_empty();
    wait_woken(LATE_WARP, previous, 300);
    if (woken < 0 || woken > written + ORDER_WAKE_LAST) begin
      fail($sformatf("SM0 warp %0d not woken within %0d cycles of its write into a full queue of bank %0d",
                     LATE_WARP, ORDER_WAKE_LAST, ORDER_BANK));
    end else if (model.last_wake_reason[LATE_WARP] == REASON_WRITE) begin
      fail($sformatf("all %0d writes of SM0 warp %0d's word were looked up, so none met a full queue", attempts,
                     LATE_WARP));
    end else begin
      expect_reason(LATE_WARP, REASON_SPURIOUS, "flush of set 63 under the load");
    end
    if (overflows[1] == overflows[0]) fail("OVERFLOWS did not rise under the load");
    $display("NOTE flush order fairness: %0d overflows and %0d re-parks in %0d cycles of load, write %0d of %0d in cycle %0d, %s",
             overflows[1] - overflows[0], order_reparks, load_end - start - 104, attempts, ORDER_ATTEMPTS, written,
             woken >= 0 ? $sformatf("warp woken in cycle %0d, %0d cycles after the write", woken, woken - written) :
             model.wakes[LATE_WARP] == previous ? "warp not woken" :
             $sformatf("warp not woken while the load lasted, woken %0d cycles after it stopped",
                       model.last_wake_cycle[LATE_WARP] - load_end));
    model.contention_slack = slack;
  endtask

  // Odd sets 1 to 19 of bank 1 expire again and again while the even sets
  // below them are loaded. Under lowest-first order set 63 would wait for
  // them for as long as they keep expiring.
  task automatic test_timeout_order_fairness();
    wam_park_request request;
    longint          start;
    longint          parked;
    longint          load_end;
    longint          woken;
    int              warp;
    int              previous;
    int              timeouts;

    start = cycle;
    warp  = 3 * 64 + LATE_WARP;
    reg_write(REG_EPOCH, 32'(ORDER_EPOCH));
    order_clear();
    for (int g = 0; g < ORDER_SETS; g++) order_sets.push_back(2 * g);

    // ---------------------------------------------------------------- load on the even sets
    for (int i = 0; i < SMS * ORDER_SETS; i++) begin
      wait_until(start + 58 + 2 * i);
      order_park(i % SMS, i / SMS, order_sets[i / SMS], 0);
    end
    order_stream_on = 1'b1;
    wait_until(start + 122);
    order_load_on = 1'b1;

    // ---------------------------------------------------------------- two timed waiters in each odd set
    for (int i = 0; i < TIMED_WARPS; i++) begin
      wait_until(start + 122 + 2 * i);
      order_park(i % SMS, 8 + i / SMS, 1 + 2 * (i / 2), 1);
    end

    // ---------------------------------------------------------------- SM3 warp 50 on set 63
    wait_until(start + 556);
    order_held_sm = 3;
    wait_until(start + 562);
    previous = model.wakes[warp];
    timeouts = model.reason_count[REASON_TIMEOUT];
    request  = park_shared(3, LATE_WARP, 1'b0, 4'd12, order_sector(LATE_SET), 3'd0, 64'h0, 1);
    wait_accepted(request);
    order_held_sm = -1;
    if (request.accept_cycle != start + 562) begin
      fail($sformatf("park of SM3 warp %0d accepted in cycle %0d, presented in %0d", LATE_WARP, request.accept_cycle,
                     start + 562));
    end
    parked   = request.accept_cycle;
    load_end = parked + TIMEOUT_LOAD_AFTER;
    wait_until(load_end);
    woken    = model.wakes[warp] == previous ? -1 : model.last_wake_cycle[warp];
    timeouts = model.reason_count[REASON_TIMEOUT] - timeouts - (woken < 0 ? 0 : 1);

    // ---------------------------------------------------------------- load stopped
    order_load_on   = 1'b0;
    order_stream_on = 1'b0;
    wait_queues_empty();
    wait_woken(warp, previous, 300);
    // The wake is due by N + 1 epochs after the park, plus the scheduling bound.
    if (woken < 0 || woken > parked + (1 + 1) * ORDER_EPOCH + ORDER_WAKE_LAST) begin
      fail($sformatf("SM3 warp %0d not woken within %0d cycles of its park with timeout 1 (epoch %0d)", LATE_WARP,
                     (1 + 1) * ORDER_EPOCH + ORDER_WAKE_LAST, ORDER_EPOCH));
    end else begin
      expect_reason(warp, REASON_TIMEOUT, "timeout in set 63 under the load");
    end
    $display("NOTE timeout order fairness: park in cycle %0d, %0d other timeouts and %0d re-parks while the load lasted, %s",
             parked, timeouts, order_reparks,
             woken >= 0 ? $sformatf("warp woken in cycle %0d, %0d cycles after the park", woken, woken - parked) :
             model.wakes[warp] == previous ? "warp not woken" :
             $sformatf("warp not woken while the load lasted, woken %0d cycles after it stopped",
                       model.last_wake_cycle[warp] - load_end));
    reg_write(REG_EPOCH, EPOCH_RESET);
    step(2);
  endtask

  // ============================================================================
  // Random
  // ============================================================================

  task automatic test_random();
    string       mix;
    logic [31:0] lookups;
    logic [31:0] drops;
    logic [31:0] overflows;
    longint      sent;
    int          length;

    if (!$value$plusargs("mix=%s", mix)) mix = "normal";
    model.contention_slack = SLACK_RANDOM;
    model.timeout_slack    = 32;
    read_counters(lookups, drops, overflows);
    sent = events_sent;
    if (mix == "heavy") begin
      reg_write(REG_EPOCH, 32'd10);
      for (int k = 0; k < SMS; k++) credit_delay[k] = 12;
      step(40);
      traffic(1'b1, 40, 25, 12, 3, 3);
      length = 7000;
    end else begin
      reg_write(REG_EPOCH, 32'd24);
      step(40);
      traffic(1'b1, 20, 10, 8, 2, 1);
      length = 9000;
    end
    step(length);
    drain(3000);
    step(30);
    sent = events_sent - sent;
    check_status("after random traffic");
    read_counters(lookups, drops, overflows);
    $display("NOTE random %s: %0d events, %0d lookups, %0d drops, %0d overflows", mix, sent, lookups, drops, overflows);
    if (longint'(lookups) + longint'(drops) + longint'(overflows) != sent) begin
      fail($sformatf("%0d lookups, %0d drops and %0d overflows for %0d events", lookups, drops, overflows, sent));
    end
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  task automatic hold_reset(bit core, bit fabric, real length_ns);
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------- hclk edges after hresetn rises
  realtime fabric_edge [4];
  int      fabric_edges;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_edges = 0;
    end else if (fabric_edges < 4) begin
      fabric_edge[fabric_edges] = $realtime;
      fabric_edges++;
    end
  end

  // Number of the hclk cycle after the rise of hresetn whose closing edge
  // sampled a transfer, or 0 when it is none of the first four.
  function automatic int fabric_cycle(realtime taken);
    for (int i = 0; i < fabric_edges; i++) begin
      if (taken > fabric_edge[i] - 0.01 && taken < fabric_edge[i] + 0.01) return i + 1;
    end
    return 0;
  endfunction

  // The master drives on the falling edge, so a transfer posted just after
  // the edge that opens a cycle is sampled at the edge that closes it. Cycle 1
  // is reached only when hresetn rises before the falling edge of that cycle.
  task automatic post_in_fabric_cycle(int number, logic [11:0] addr, bit write, logic [31:0] wdata, output int id);
    wait (hresetn === 1'b1);
    while (fabric_edges < number - 1) begin
      @(posedge hclk);
      #(hclk_period * 0.1);
    end
    id = ahb.post(addr, write, wdata, 3'd2, 2'd2, 1'b1);
  endtask

  // A read is taken and the reset falls a few cycles into it. A second read
  // is presented during a core reset, or in the third hclk cycle after a
  // fabric reset, which is the first that the master may use. It may meet
  // the core still in reset when a core reset overlaps the fabric reset.
  task automatic reset_under_read(bit core, bit fabric, int offset, real extra_ns, logic [31:0] expected,
                                  bit core_overlap = 1'b0);
    wam_ahb_result result;
    realtime       fall;
    int            first;
    int            second;
    int            taken_before;
    int            taken_cycle;

    taken_before = ahb.taken_count;
    first = ahb.post(REG_EPOCH, 1'b0, '0, 3'd2, 2'd2, 1'b1);
    while (ahb.taken_count == taken_before) begin
      @(posedge hclk);
      #(0.01);
    end
    wait_time(ahb.last_taken_time + hclk_period * offset + 0.3);
    fall = $realtime;
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    fork
      begin
        #(hclk_period * RESET_HCLK + extra_ns);
        if (core) rst_n = 1'b1;
        if (fabric) hresetn = 1'b1;
      end
      begin
        if (fabric) begin
          post_in_fabric_cycle(3, REG_EPOCH, 1'b0, '0, second);
        end else begin
          #(hclk_period * 4);
          second = ahb.post(REG_ID, 1'b0, '0, 3'd2, 2'd2, 1'b1);
        end
      end
    join
    ahb.wait_result(first, result);
    ahb.wait_result(second, result);
    if (!fabric) begin
      if (!result.error && result.taken_time < fall + hclk_period * RESET_HCLK) begin
        fail("register read during core reset answered OKAY");
      end
      return;
    end
    taken_cycle = fabric_cycle(result.taken_time);
    if (result.aborted || taken_cycle != 3) begin
      fail($sformatf("read meant for the third hclk cycle after hresetn was %s in cycle %0d",
                     choose(result.aborted, "aborted", "taken"), taken_cycle));
    end else if (result.error) begin
      if (!core && !core_overlap) fail("read in the third hclk cycle after hresetn answered ERROR, core running");
    end else if (result.waits < OKAY_WAITS_MIN || result.waits > OKAY_WAITS_MAX || result.rdata !== expected) begin
      fail($sformatf("read in the third hclk cycle after hresetn: OKAY, %0d waits, data 0x%08h, expected 0x%08h",
                     result.waits, result.rdata, expected));
    end
  endtask

  task automatic test_reset_traffic();
    wam_park_request requests [SMS];
    int              previous [SMS];

    model.contention_slack = SLACK_RANDOM;
    reg_write(REG_EPOCH, 32'd30);

    for (int round = 0; round < 3; round++) begin

      // ---------------------------------------------------------------- random start state
      traffic(1'b1, 25, 15, 10, 2, 1);
      credit_hold[0] = 1'b1;
      step(600 + rng.below(400));
      traffic(1'b0);
      for (int k = 0; k < SMS; k++) begin
        requests[k] = park_request(k, 63, 1'b1, 1'b0, PRED_EQ, shared_addr(shared_sector(k, 63, 10'h3F0), 3'(k), 1'b0),
                                   64'h42, 0);
      end

      // ---------------------------------------------------------------- core reset alone, minimum length
      @(posedge clk);
      #(clk_period * (rng.below(10) + 1) / 11.0);
      fork
        reset_under_read(1'b1, 1'b0, rng.below(6), 0.0, EPOCH_RESET);
        begin
          @(negedge rst_n);
          repeat (GRACE + 2) @(posedge clk);
          #(clk_period * 0.2);
          for (int k = 0; k < SMS; k++) begin
            park_queue[k].delete();
            park_current[k] = null;
            park_queue[k].push_back(requests[k]);
          end
        end
      join
      credit_hold[0] = 1'b0;
      wait_ready(60);
      step(2);
      for (int k = 0; k < SMS; k++) begin
        if (!requests[k].accepted) begin
          fail($sformatf("SM%0d park held through core reset not accepted", k));
        end else if (requests[k].accept_cycle != ready_first[k]) begin
          fail($sformatf("SM%0d park accepted in cycle %0d, ready first high in cycle %0d", k,
                         requests[k].accept_cycle, ready_first[k]));
        end
      end
      wait_register_okay(6);
      reg_expect(REG_EPOCH, EPOCH_RESET, "EPOCH after core reset");
      reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
      step(1);
      for (int k = 0; k < SMS; k++) begin
        previous[k] = model.wakes[k * 64 + 63];
        stage_snoop(k, 1'b0, shared_sector(k, 63, 10'h3F0), '1, sector_with(1'b0, 3'(k), 64'h42));
        step(1);
      end
      step(20);
      for (int k = 0; k < SMS; k++) expect_wake_count(k * 64 + 63, previous[k] + 1, "first park after core reset");

      // ---------------------------------------------------------------- eight credits again after core reset
      credit_hold[0] = 1'b1;
      credit_due[0].delete();
      for (int j = 0; j < 4; j++) begin
        for (int b = 1; b < 4; b++) void'(park_shared(0, 4 * b + j, 1'b0, PRED_EQ, shared_sector(b, 62, 10'h3F1),
                                                      3'd0, 64'h1));
      end
      wait_queues_empty();
      step(20);
      wake_log_warp.delete();
      wake_log_on = 1'b1;
      for (int b = 1; b < 4; b++) begin
        stage_snoop(0, 1'b0, shared_sector(b, 62, 10'h3F1), '1, sector_with(1'b0, 3'd0, 64'h1));
        step(1);
      end
      step(30);
      wake_log_on = 1'b0;
      if (wake_log_warp.size() != WAKE_CREDITS) fail($sformatf("%0d wakes after core reset with credits held",
                                                               wake_log_warp.size()));
      credit_hold[0] = 1'b0;
      step(30);

      // ---------------------------------------------------------------- fabric reset alone in mid-traffic
      traffic(1'b1, 25, 15, 10, 2, 1);
      reg_write(REG_EPOCH, 32'd30 + round);
      step(100 + rng.below(100));
      reset_under_read(1'b0, 1'b1, rng.below(8), hclk_period * 0.2 * rng.below(5), 32'd30 + round);
      reg_expect(REG_EPOCH, 32'd30 + round, "EPOCH kept through fabric reset");
      step(200);

      // ---------------------------------------------------------------- both resets, together or overlapping
      traffic(1'b0);
      step(20);
      if (round == 2) begin
        test_mode = 1'b1;
        #(clk_period * 0.4);
      end
      if (round == 1) begin
        fork
          reset_under_read(1'b0, 1'b1, 2, 0.0, EPOCH_RESET, 1'b1);
          begin
            #(hclk_period * 0.5);
            hold_reset(1'b1, 1'b0, hclk_period * (RESET_HCLK + 3));
          end
        join
      end else begin
        reset_under_read(1'b1, 1'b1, rng.below(8), hclk_period * 0.2 * rng.below(5), EPOCH_RESET);
      end
      wait_ready(40);
      if (round == 2) begin
        step(2);
        test_mode = 1'b0;
      end
      wait_register_okay(6);
      reg_expect(REG_EPOCH, EPOCH_RESET, "EPOCH after both resets");
      reg_write(REG_EPOCH, 32'd30);
      step(2);
    end
    drain(3000);
  endtask

  int early_writes [1:2];

  // The first transfer after a fabric reset is a read or a write of EPOCH in
  // the third hclk cycle after hresetn rises. Before it, a write may be
  // presented in the first or second cycle, which the slave must not take.
  task automatic access_after_fabric_reset(int offset, logic [31:0] value, logic [31:0] kept, bit core);
    wam_ahb_result result;
    logic [31:0]   data;
    bit            write;
    int            early;
    int            probe;
    int            request;
    int            taken_cycle;

    early = offset % 3 == 2 ? 0 : offset % 3 + 1;
    write = (offset / 3) % 2 == 1;
    probe = -1;
    if (early > 0) post_in_fabric_cycle(early, REG_EPOCH, 1'b1, value ^ 32'h4000, probe);
    post_in_fabric_cycle(3, REG_EPOCH, write, value, request);

    // ---------------------------------------------------------------- early write meets the slave in reset
    if (probe >= 0) begin
      ahb.wait_result(probe, result);
      taken_cycle = fabric_cycle(result.taken_time);
      if (!(taken_cycle inside {1, 2})) begin
        fail($sformatf("write meant for hclk cycle %0d after hresetn taken in cycle %0d (reset offset %0d)", early,
                       taken_cycle, offset));
      end else if (result.aborted || result.error || result.waits != 0) begin
        fail($sformatf("write in hclk cycle %0d after hresetn answered %s with %0d waits, expected OKAY with none",
                       taken_cycle, choose(result.aborted, "nothing", choose(result.error, "ERROR", "OKAY")),
                       result.waits));
      end else begin
        early_writes[taken_cycle]++;
      end
    end

    // ---------------------------------------------------------------- third cycle served
    ahb.wait_result(request, result);
    taken_cycle = fabric_cycle(result.taken_time);
    if (result.aborted || taken_cycle != 3) begin
      fail($sformatf("%s meant for the third hclk cycle after hresetn was %s in cycle %0d (reset offset %0d)",
                     choose(write, "write", "read"), choose(result.aborted, "aborted", "taken"), taken_cycle, offset));
    end else if (result.error) begin
      if (!core) fail($sformatf("%s in the third hclk cycle after hresetn answered ERROR with the core running",
                                choose(write, "write", "read")));
    end else if (result.waits < OKAY_WAITS_MIN || result.waits > OKAY_WAITS_MAX) begin
      fail($sformatf("%s in the third hclk cycle after hresetn took %0d wait cycles", choose(write, "write", "read"),
                     result.waits));
    end else if (!write && result.rdata !== kept) begin
      fail($sformatf("read in the third hclk cycle after hresetn returned 0x%08h, expected 0x%08h", result.rdata,
                     kept));
    end
    step(1);
    wait_register_okay(6);
    reg_read(REG_EPOCH, data);
    if (write && !result.error && !result.aborted) begin
      if (data !== value) fail($sformatf("EPOCH 0x%08h after a write answered OKAY, expected 0x%08h", data, value));
    end else if (data !== kept) begin
      fail($sformatf("EPOCH 0x%08h after hresetn, expected 0x%08h", data, kept));
    end
    model.epoch_written(data, cycle);
  endtask

  // One register write with a reset that starts a given number of cycles
  // after the write's address phase. A fabric reset ends at a phase of hclk
  // that moves with the offset, and in the first phases when the early write
  // must fall in the first cycle.
  task automatic sweep_once(int kind, int offset);
    wam_ahb_result   result;
    logic [31:0]     data;
    logic [31:0]     value;
    wam_park_request request;
    realtime         taken;
    realtime         fall;
    real             phase;
    int              id;
    int              taken_before;

    value = 32'h100 + 32'(kind * 64 + offset);
    phase = 0.0;
    if (kind != 1) phase = hclk_period * 0.2 * (offset % 3 == 0 ? (offset / 3) % 2 : offset % 5);

    // ---------------------------------------------------------------- anchor warp and PARK_ERR
    if (!model.is_parked(63)) begin
      request = park_global(0, 63, 1'b0, PRED_EQ, global_sector(3, 63, 32'hF0F0F), 3'd0, 64'h1);
      wait_accepted(request);
      step(10);
    end
    request = park_global(0, 63, 1'b0, PRED_EQ, global_sector(3, 63, 32'hF0F0F), 3'd0, 64'h1);
    wait_accepted(request);
    step(20);
    reg_write(REG_EPOCH, value - 1);
    if (offset % 2 == 1) reg_read(REG_ID, data);

    // ---------------------------------------------------------------- write in flight, reset at the offset
    taken_before = ahb.taken_count;
    if (kind == 0) begin
      id = ahb.post(REG_STATUS, 1'b1, 32'h1, 3'd2, 2'd2, 1'b1);
    end else begin
      id = ahb.post(REG_EPOCH, 1'b1, value, 3'd2, 2'd2, 1'b1);
    end
    while (ahb.taken_count == taken_before) begin
      @(posedge hclk);
      #(0.01);
    end
    taken = ahb.last_taken_time;
    wait_time(taken + (kind == 1 ? clk_period : hclk_period) * offset + 0.3);
    fall = $realtime;
    if (kind != 0) rst_n = 1'b0;
    if (kind != 1) hresetn = 1'b0;

    // A new protocol error is made while only the fabric is in reset, so a
    // replayed STATUS write would clear it.
    if (kind == 0) begin
      #(hclk_period * 2);
      @(cycle_start);
      request = park_global(0, 63, 1'b0, PRED_EQ, global_sector(3, 63, 32'hF0F0F), 3'd0, 64'h1);
    end
    wait_time(fall + hclk_period * RESET_HCLK + phase);
    if (kind != 0) rst_n = 1'b1;
    if (kind != 1) hresetn = 1'b1;

    // ---------------------------------------------------------------- outcome
    if (kind != 1) access_after_fabric_reset(offset, value | 32'h8000, kind == 0 ? value - 1 : EPOCH_RESET, kind == 2);
    ahb.wait_result(id, result);
    if (kind == 1) begin
      if (result.aborted) fail($sformatf("write in flight at core reset (offset %0d) never ended", offset));
      step(1);
      wait_register_okay(6);
      reg_expect(REG_EPOCH, EPOCH_RESET, $sformatf("EPOCH after a core reset %0d cycles into its write", offset));
    end
    if (kind == 0) begin
      step(20);
      reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS after hresetn %0d cycles into its W1C write", offset));
      reg_write(REG_STATUS, 32'h1);
    end else begin
      reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
    end
    step(2);
  endtask

  // A core reset that falls shortly before a write's address phase reaches
  // the slave before that phase, in the cycle after it or while the write
  // waits. Each case must end with ERROR, and the write is lost with the
  // register file's contents.
  task automatic reset_before_write(real lead_ns);
    wam_ahb_result result;
    realtime       phase_edge;
    int            id;

    @(posedge hclk);
    phase_edge = $realtime + 5 * hclk_period;
    fork
      begin
        wait_time(phase_edge - lead_ns);
        rst_n = 1'b0;
      end
      begin
        wait_time(phase_edge - hclk_period + 0.1);
        id = ahb.post(REG_EPOCH, 1'b1, 32'h0000_0321, 3'd2, 2'd2, 1'b1);
      end
    join
    ahb.wait_result(id, result);
    if (!result.error || result.aborted) begin
      fail($sformatf("write with the core reset falling %.1f ns before its address phase answered %s", lead_ns,
                     choose(result.aborted, "nothing", "OKAY")));
    end
    wait_time(phase_edge - lead_ns + hclk_period * RESET_HCLK);
    rst_n = 1'b1;
    wait_ready(40);
    wait_register_okay(6);
    reg_expect(REG_EPOCH, EPOCH_RESET, $sformatf("EPOCH after a core reset %.1f ns before a write", lead_ns));
  endtask

  task automatic test_reset_sweep();
    model.contention_slack = SLACK_DIRECTED;
    early_writes = '{0, 0};
    for (int offset = 0; offset < 12; offset++) sweep_once(0, offset);
    for (int offset = 0; offset < 26; offset++) sweep_once(1, offset);
    for (int offset = 0; offset < 12; offset++) sweep_once(2, offset);
    for (int lead = 1; lead <= 24; lead++) reset_before_write(0.5 * lead);
    $display("NOTE reset sweep: %0d writes not taken in the first hclk cycle after hresetn, %0d in the second",
             early_writes[1], early_writes[2]);
    drain(200);
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  int    planted;
  string test_list [$];
  int    name_start;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ways = MAX_WAYS;
    void'($value$plusargs("ways=%d", ways));
    rng   = new(64'(seed));
    model = new(ways);
    if ($value$plusargs("fault_macro=%d", planted) && planted < DIR_MACRO && planted % BANK_MACROS >= 4 &&
        planted % BANK_MACROS < 8) model.plant_record_fault(planted / BANK_MACROS);
    cycle = 0;
    bench_failures = 0;
    rst_seen_low   = 1'b0;
    rst_low_since  = 0;
    rst_high_since = 0;
    bist_window    = 1'b0;
    bist_pending   = 1'b0;
    bist_ready_low  = -100;
    bist_ready_high = -100;
    traffic_on     = 1'b0;
    hammer_on      = 1'b0;
    hammer_start   = -1;
    burst_left     = 0;
    events_sent    = 0;
    wake_log_on    = 1'b0;
    stage_l2       = 1'b0;
    refused_stream_on = 1'b0;
    fair_stream_on    = 1'b0;
    credit_paced_sm   = -1;
    order_load_on     = 1'b0;
    order_stream_on   = 1'b0;
    order_clear();
    for (int k = 0; k < SMS; k++) begin
      stage_snp[k]        = 1'b0;
      park_current[k]     = null;
      park_last_accept[k] = -10;
      ready_first[k]      = -1;
      park_valid_since[k] = -1;
      credit_hold[k]      = 1'b0;
      credit_delay[k]     = 3;
      credit_extra[k]     = 0;
      wake_credit[k]      = '0;
    end
    foreach (reread_cycle[w]) reread_cycle[w] = -1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    for (int k = 0; k < SMS; k++) begin
      snp_valid[k]    = 1'b0;
      snp_atomic[k]   = 1'b0;
      snp_sector[k]   = '0;
      snp_mask[k]     = '0;
      snp_data[k]     = '0;
      park_valid[k]   = 1'b0;
      park_op[k]      = '0;
      park_warp[k]    = '0;
      park_space[k]   = 1'b0;
      park_width[k]   = 1'b0;
      park_pred[k]    = '0;
      park_addr[k]    = '0;
      park_value[k]   = '0;
      park_timeout[k] = '0;
    end
    {l2_in_valid, l2_in_op, l2_in_sm, l2_in_id, l2_in_sector, l2_in_mask, l2_in_data} = '0;
    scan_in = '0;

    start_bench();

    // A run may name several tests, separated by commas, which keeps the
    // bench within twelve runs.
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name.getc(i) != ",") continue;
      test_list.push_back(test_name.substr(name_start, i - 1));
      name_start = i + 1;
    end
    foreach (test_list[t]) begin
      $display("TEST %s seed %0d ways %0d", test_list[t], seed, ways);
      case (test_list[t])
        "workload":               test_workload();
        "latency":                test_latency();
        "bist":                   test_bist();
        "bist_fault":             test_bist_fault();
        "reset_traffic":          test_reset_traffic();
        "reset_sweep":            test_reset_sweep();
        "races":                  test_races();
        "registers":              test_registers();
        "wake_port":              test_wake_port();
        "random":                 test_random();
        "park_stream_lookup":     test_park_stream_lookup();
        "wake_order_fairness":    test_wake_order_fairness();
        "flush_order_fairness":   test_flush_order_fairness();
        "timeout_order_fairness": test_timeout_order_fairness();
        default:                  fail($sformatf("unknown test %s", test_list[t]));
      endcase
      step(20);
      if (test_list[t] != "bist_fault") drain(2000);
    end

    // Other runs may carry a fault on a macro bit that no function reads, and
    // end with a BIST run that must find it.
    if (test_name != "bist_fault" && $value$plusargs("fault_macro=%d", planted)) begin
      bist_expect_fault(planted);
      step(20);
    end

    $display("SUMMARY parks %0d removals %0d wakes %0d (write %0d timeout %0d removed %0d spurious %0d) cycles %0d",
             model.park_total, model.removal_total, model.wake_total, model.reason_count[0], model.reason_count[1],
             model.reason_count[2], model.reason_count[3], cycle);
    $display("SUMMARY longest wait from an obligation to its wake %0d cycles", model.worst_contended);
    $display("SUMMARY AHB OKAY transfers %0d, wait states %0d to %0d", ahb.okay_count, ahb.okay_waits_min,
             ahb.okay_waits_max);
    if (model.failures + bench_failures + ahb.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model, %0d bench and %0d AHB checks failed", model.failures, bench_failures,
               ahb.failures);
    end
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(clk_period * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", WATCHDOG_CYCLES, test_name);
    $finish;
  end

endmodule
