// ============================================================================
// wam_router_model_pkg.sv: expected behaviour of the router partition
// ============================================================================

package wam_router_model_pkg;

  import wam_pkg::*;

  // ---------------------------------------------------------------- timing
  localparam int SOURCES          = SMS + 1;
  localparam int TAP_SOURCE       = SMS;
  localparam int EVENT_FEED       = 3;
  localparam int PARK_FEED_FIRST  = 4;
  localparam int PARK_FEED_LAST   = 8;
  localparam int WAKE_FORWARD     = 3;
  localparam int BANK_ANSWER      = 5;
  localparam int ERROR_LAST       = 9;
  localparam int STAT_FIRST       = 1;
  localparam int STAT_LAST        = 4;
  localparam int FLUSH_FIRST      = 3;
  localparam int FLUSH_LAST       = 5;
  localparam int LOOKUP_STAT_LAST = 2;
  localparam int FREE_PERIOD      = 16;
  localparam int HOLD_FLUSH       = 3;
  localparam int BIST_FLUSH_SPAN  = 2 * SETS;
  localparam int DRAIN_QUIET      = 8;
  localparam int CREDIT_FAST      = 1;
  localparam int CREDIT_SLOW      = 3;
  localparam int STARVE_LIMIT     = 12;
  localparam int OVERTAKE_LIMIT   = 8;
  localparam int LOOKUP_GAP       = 17;
  localparam int QUEUE_WAIT_LAST  = 85;
  localparam int SETTLE           = 100;
  localparam int NEVER            = 32'h3FFF_FFFF;
  localparam int SET_SLOTS        = BANKS * SETS;

  // ---------------------------------------------------------------- event kinds
  localparam int KIND_PASS   = 0;
  localparam int KIND_DROP   = 1;
  localparam int KIND_EITHER = 2;
  localparam int KIND_BIST   = 3;

  // ---------------------------------------------------------------- bist_hold around an event
  localparam int HOLD_NONE = 0;
  localparam int HOLD_ALL  = 1;
  localparam int HOLD_EDGE = 2;

  // ---------------------------------------------------------------- request outcomes
  localparam int OUTCOME_OPEN     = 0;
  localparam int OUTCOME_PLACED   = 1;
  localparam int OUTCOME_ERROR    = 2;
  localparam int OUTCOME_SENT     = 3;
  localparam int OUTCOME_NOTHING  = 4;
  localparam int OUTCOME_RESERVED = 5;

  // ---------------------------------------------------------------- port values
  typedef struct packed {
    logic         valid;
    logic [2:0]   op;
    logic [5:0]   set;
    logic [22:0]  tag;
    logic [31:0]  mask;
    logic [255:0] data;
  } feed_t;

  typedef struct {
    feed_t [BANKS-1:0]   feed;
    logic  [SMS-1:0][3:0]  wake_valid;
    logic  [SMS-1:0][23:0] wake_warp;
    logic  [SMS-1:0][7:0]  wake_reason;
    logic  [SMS-1:0]       ready;
    logic                  drained;
    logic                  fail;
    logic  [BANKS-1:0]     lookups;
    logic  [2:0]           drops;
    logic  [2:0]           overflows;
    logic                  park_err;
    logic                  op_err;
    logic  [7:0]           err_warp;
  } router_outputs_t;

  typedef struct {
    logic [BANKS-1:0][63:0] occupancy;
    logic [BANKS-1:0]       service_req;
    logic [BANKS-1:0][3:0]  bank_wake_valid;
    logic [BANKS-1:0][31:0] bank_wake_warp;
    logic [BANKS-1:0][7:0]  bank_wake_reason;
    logic [SMS-1:0][3:0]    credit;
    logic [SMS-1:0]         park_valid;
    logic [SMS-1:0]         accepted;
    logic                   hold;
    logic                   mode;
  } router_inputs_t;

  // ---------------------------------------------------------------- records
  typedef struct {
    int           cycle;
    int           source;
    int           bank;
    logic [5:0]   set;
    logic [22:0]  tag;
    logic [2:0]   op;
    logic [31:0]  mask;
    logic [255:0] data;
    int           kind;
    int           sent;
  } event_t;

  typedef struct {
    int           cycle;
    int           port;
    logic [1:0]   op;
    logic [5:0]   warp;
    logic         space;
    logic         width;
    logic [3:0]   pred;
    logic [46:0]  addr;
    logic [63:0]  value;
    logic [4:0]   timeout;
    int           outcome;
    int           feed_cycle;
  } request_t;

  typedef struct {
    int           cycle;
    int           bank;
    logic [2:0]   op;
    logic [5:0]   set;
    logic [22:0]  tag;
    logic [255:0] data;
    int           request;
  } control_t;

  typedef struct {
    int           cycle;
    logic [7:0]   warp;
    int           claimed;
  } pulse_t;

  // A park as the bank placed it, or turned away from a full set.
  typedef struct {
    int           feed_cycle;
    int           bank;
    logic [5:0]   set;
    logic [7:0]   warp;
    bit           placed;
    int           free_cycle;
    int           show_until;
  } life_t;

  typedef struct {
    int           cycle;
    logic [7:0]   warp;
    logic [1:0]   reason;
  } wake_t;

  typedef struct {
    int           first;
    int           last;
  } span_t;

  // ---------------------------------------------------------------- decode
  function automatic int sector_bank(logic [43:0] sector);
    return int'(sector[1:0]);
  endfunction

  function automatic logic [5:0] sector_set(logic [43:0] sector);
    return sector[7:2];
  endfunction

  function automatic int slot(int bank, logic [5:0] set);
    return bank * SETS + int'(set);
  endfunction

  function automatic logic [2:0] snoop_feed_op(logic atomic);
    return atomic ? FEED_ATOMIC : FEED_WRITE;
  endfunction

  function automatic logic [2:0] tap_feed_op(logic [3:0] op);
    return (op == L2_OP_STORE) ? FEED_WRITE : FEED_ATOMIC;
  endfunction

  function automatic logic [43:0] park_sector(logic space, logic [46:0] addr);
    return space ? {26'd0, addr[20:3]} : addr[46:3];
  endfunction

  function automatic logic [22:0] park_tag(int port, logic space, logic [46:0] addr);
    logic [1:0] sm;
    sm = port[1:0];
    return space ? shared_tag(sm, addr[20:3]) : global_tag(addr[46:3]);
  endfunction

  function automatic logic [7:0] cluster_warp(int port, logic [5:0] warp);
    logic [1:0] sm;
    sm = port[1:0];
    return {sm, warp};
  endfunction

  // Bits of the park fields that the datasheet fixes: the upper value word and
  // offset[0] are only defined for one width each.
  function automatic void park_fields(request_t request, output logic [255:0] expected,
                                      output logic [255:0] care);
    expected = '0;
    care     = '0;
    expected[PF_VALUE +: 64]     = request.value;
    care[PF_VALUE +: 32]         = '1;
    if (request.width) begin
      care[PF_VALUE + 32 +: 32]  = '1;
    end
    expected[PF_WARP +: 8]       = cluster_warp(request.port, request.warp);
    care[PF_WARP +: 8]           = '1;
    expected[PF_PRED +: 4]       = request.pred;
    care[PF_PRED +: 4]           = '1;
    expected[PF_SPACE]           = request.space;
    care[PF_SPACE]               = 1'b1;
    expected[PF_WIDTH]           = request.width;
    care[PF_WIDTH]               = 1'b1;
    expected[PF_OFFSET +: 3]     = request.addr[2:0];
    care[PF_OFFSET + 1 +: 2]     = '1;
    if (!request.width) begin
      care[PF_OFFSET]            = 1'b1;
    end
    expected[PF_TIMEOUT +: 5]    = request.timeout;
    care[PF_TIMEOUT +: 5]        = '1;
  endfunction

  function automatic int ones(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------- random source
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Router checker
  // ==========================================================================

  class router_checker;

    int base;
    int judge_from;
    int errors;
    int reported;
    int serial;

    // ---------------------------------------------------------------- logs by cycle
    feed_t            feed_log      [BANKS][$];
    logic [SETS-1:0]  occupancy_log [BANKS][$];
    bit               service_log   [BANKS][$];
    bit               hold_log      [$];
    bit               mode_log      [$];
    bit               drained_log   [$];
    logic [BANKS-1:0] lookups_log   [$];
    logic [2:0]       drops_log     [$];
    logic [2:0]       overflows_log [$];
    bit               park_err_log  [$];
    bit               op_err_log    [$];
    logic [7:0]       err_warp_log  [$];
    int               credit_log    [SMS][$];
    int               sent_log      [SMS][$];
    bit               accepted_log  [SMS][$];

    // ---------------------------------------------------------------- records
    event_t   events     [$];
    int       serial_index [int];
    request_t requests   [$];
    life_t    lives      [$];
    wake_t    arrivals   [$];
    wake_t    departures [$];

    // ---------------------------------------------------------------- wake ports
    bit         pending          [SMS][64];
    logic [1:0] pending_reason   [SMS][64];
    int         pending_eligible [SMS][64];
    int         credit_fast      [SMS];
    int         credit_slow      [SMS];
    int         starved          [SMS];
    int         last_wake        [SMS];
    int         hold_seen;

    // ---------------------------------------------------------------- summary
    int total_events;
    int total_sent;
    int total_dropped;
    int total_overflowed;
    int total_either;
    int total_bist;
    int total_held;
    int total_unshown;
    int total_requests;
    int total_wakes;
    int longest_wait;
    int most_overtaken;
    int lookup_latency;
    int drop_latency;
    int overflow_latency;
    int flush_latency;
    int longest_flush;
    int longest_gap;

    function new();
      errors   = 0;
      reported = 0;
      serial   = 1;
      total_events     = 0;
      total_sent       = 0;
      total_dropped    = 0;
      total_overflowed = 0;
      total_either     = 0;
      total_bist       = 0;
      total_held       = 0;
      total_unshown    = 0;
      total_requests   = 0;
      total_wakes      = 0;
      longest_wait     = 0;
      most_overtaken   = 0;
      lookup_latency   = -1;
      drop_latency     = -1;
      overflow_latency = -1;
      flush_latency    = -1;
      longest_flush    = 0;
      longest_gap      = 0;
      restart(0);
    endfunction

    function void fail(string message);
      errors++;
      if (reported < 40) begin
        $display("ERROR %s", message);
      end
      reported++;
    endfunction

    // ---------------------------------------------------------------- segment
    // A segment runs from one reset release to the next reset or the end.
    function void restart(int cycle);
      base       = cycle;
      judge_from = cycle;
      hold_seen  = -100;
      for (int b = 0; b < BANKS; b++) begin
        feed_log[b].delete();
        occupancy_log[b].delete();
        service_log[b].delete();
      end
      hold_log.delete();
      mode_log.delete();
      drained_log.delete();
      lookups_log.delete();
      drops_log.delete();
      overflows_log.delete();
      park_err_log.delete();
      op_err_log.delete();
      err_warp_log.delete();
      for (int k = 0; k < SMS; k++) begin
        credit_log[k].delete();
        sent_log[k].delete();
        accepted_log[k].delete();
        credit_fast[k] = WAKE_CREDITS;
        credit_slow[k] = WAKE_CREDITS;
        starved[k]     = 0;
        last_wake[k]   = 63;
        for (int w = 0; w < 64; w++) begin
          pending[k][w]          = 1'b0;
          pending_reason[k][w]   = 2'd0;
          pending_eligible[k][w] = NEVER;
        end
      end
      events.delete();
      serial_index.delete();
      requests.delete();
      lives.delete();
      arrivals.delete();
      departures.delete();
    endfunction

    function int logged();
      return hold_log.size();
    endfunction

    function int index(int cycle);
      return cycle - base;
    endfunction

    function feed_t feed_at(int bank, int cycle);
      feed_t idle;
      idle = '0;
      if (cycle < base || cycle >= base + feed_log[bank].size()) begin
        return idle;
      end
      return feed_log[bank][cycle - base];
    endfunction

    function bit lookup_at(int bank, int cycle);
      feed_t feed;
      feed = feed_at(bank, cycle);
      return feed.valid && (feed.op == FEED_WRITE || feed.op == FEED_ATOMIC);
    endfunction

    // ---------------------------------------------------------------- stimulus notes
    function int next_serial();
      return serial++;
    endfunction

    function void note_snoop(int cycle, int sm, logic atomic, logic [17:0] sector,
                             logic [31:0] mask, logic [255:0] data);
      event_t item;
      logic [1:0] sm_bits;
      sm_bits     = sm[1:0];
      item.cycle  = cycle;
      item.source = sm;
      item.bank   = sector_bank({26'd0, sector});
      item.set    = sector_set({26'd0, sector});
      item.tag    = shared_tag(sm_bits, sector);
      item.op     = snoop_feed_op(atomic);
      item.mask   = mask;
      item.data   = data;
      item.kind   = KIND_EITHER;
      item.sent   = -1;
      serial_index[int'(data[31:0])] = events.size();
      events.push_back(item);
    endfunction

    function void note_tap(int cycle, logic [3:0] op, logic [43:0] sector, logic [31:0] mask,
                           logic [255:0] data);
      event_t item;
      item.cycle  = cycle;
      item.source = TAP_SOURCE;
      item.bank   = sector_bank(sector);
      item.set    = sector_set(sector);
      item.tag    = global_tag(sector);
      item.op     = tap_feed_op(op);
      item.mask   = mask;
      item.data   = data;
      item.kind   = KIND_EITHER;
      item.sent   = -1;
      serial_index[int'(data[31:0])] = events.size();
      events.push_back(item);
    endfunction

    function void note_request(request_t request);
      request.outcome    = OUTCOME_OPEN;
      request.feed_cycle = -1;
      requests.push_back(request);
    endfunction

    function int note_life(int cycle, int bank, logic [5:0] set, logic [7:0] warp, bit placed);
      life_t life;
      life.feed_cycle = cycle;
      life.bank       = bank;
      life.set        = set;
      life.warp       = warp;
      life.placed     = placed;
      life.free_cycle = placed ? -1 : cycle;
      life.show_until = placed ? NEVER : cycle;
      lives.push_back(life);
      return lives.size() - 1;
    endfunction

    function void note_free(int life, int cycle, int show_until);
      if (life >= 0 && life < lives.size()) begin
        lives[life].free_cycle = cycle;
        lives[life].show_until = show_until;
      end
    endfunction

    // ---------------------------------------------------------------- per cycle: outputs
    function void observe(int cycle, router_outputs_t out);
      if (cycle != base + logged()) begin
        fail($sformatf("scoreboard out of step at cycle %0d", cycle));
      end
      for (int b = 0; b < BANKS; b++) begin
        feed_log[b].push_back(out.feed[b]);
      end
      drained_log.push_back(out.drained);
      lookups_log.push_back(out.lookups);
      drops_log.push_back(out.drops);
      overflows_log.push_back(out.overflows);
      park_err_log.push_back(out.park_err);
      op_err_log.push_back(out.op_err);
      err_warp_log.push_back(out.err_warp);
      check_wake_ports(cycle, out);
      check_ready(cycle, out);
    endfunction

    // ---------------------------------------------------------------- per cycle: inputs
    function void drive(int cycle, router_inputs_t in);
      for (int b = 0; b < BANKS; b++) begin
        occupancy_log[b].push_back(in.occupancy[b]);
        service_log[b].push_back(in.service_req[b]);
        for (int lane = 0; lane < WAKE_LANES; lane++) begin
          if (in.bank_wake_valid[b][lane]) begin
            note_arrival(cycle, in.bank_wake_warp[b][8*lane +: 8], in.bank_wake_reason[b][2*lane +: 2]);
          end
        end
      end
      hold_log.push_back(in.hold);
      mode_log.push_back(in.mode);
      if (in.hold) begin
        hold_seen = cycle;
      end
      for (int k = 0; k < SMS; k++) begin
        credit_log[k].push_back(ones(in.credit[k]));
        accepted_log[k].push_back(in.accepted[k]);
        if (in.park_valid[k] && !in.accepted[k] && cycle - hold_seen > 16) begin
          starved[k]++;
        end else begin
          starved[k] = 0;
        end
        if (starved[k] == STARVE_LIMIT) begin
          fail($sformatf("cycle %0d: SM%0d park request held %0d cycles with ready low", cycle, k,
                         STARVE_LIMIT));
        end
      end
    endfunction

    function void note_arrival(int cycle, logic [7:0] warp, logic [1:0] reason);
      wake_t wake;
      int    sm;
      int    local_warp;
      sm         = int'(warp[7:6]);
      local_warp = int'(warp[5:0]);
      wake.cycle  = cycle;
      wake.warp   = warp;
      wake.reason = reason;
      arrivals.push_back(wake);
      if (pending[sm][local_warp]) begin
        fail($sformatf("cycle %0d: bank wake of warp %0d while its earlier wake is pending", cycle,
                       warp));
      end
      pending[sm][local_warp]          = 1'b1;
      pending_reason[sm][local_warp]   = reason;
      pending_eligible[sm][local_warp] = cycle + WAKE_FORWARD;
      total_wakes++;
    endfunction

    // ---------------------------------------------------------------- wake ports
    // The port's credit count is bounded by two counters that apply returned
    // credits after one and after three cycles.
    function void check_wake_ports(int cycle, router_outputs_t out);
      int i;
      i = index(cycle);
      for (int k = 0; k < SMS; k++) begin
        logic [3:0] valid;
        int         count;
        int         eligible;
        int         order [$];
        bit         misordered;
        bit         taken [64];
        int         need;

        if (i > 0) begin
          credit_fast[k] = minimum(WAKE_CREDITS, credit_fast[k] - sent_log[k][i-1] + credit_log[k][i-1]);
          credit_slow[k] = credit_slow[k] - sent_log[k][i-1];
          if (i >= CREDIT_SLOW) begin
            credit_slow[k] = minimum(WAKE_CREDITS, credit_slow[k] + credit_log[k][i-CREDIT_SLOW]);
          end
        end

        valid = out.wake_valid[k];
        count = ones(valid);
        if (valid != 4'((1 << count) - 1)) begin
          fail($sformatf("cycle %0d: SM%0d wake lanes %b do not fill from lane 0", cycle, k, valid));
        end

        for (int w = 0; w < 64; w++) begin
          taken[w] = 1'b0;
        end

        // waiting warps in cyclic order after the last warp sent
        order.delete();
        for (int step = 1; step <= 64; step++) begin
          int w;
          w = (last_wake[k] + step) % 64;
          if (pending[k][w] && pending_eligible[k][w] <= cycle) begin
            order.push_back(w);
          end
        end
        eligible   = order.size();
        misordered = 1'b0;

        for (int lane = 0; lane < WAKE_LANES; lane++) begin
          if (valid[lane]) begin
            int         warp;
            logic [1:0] reason;
            warp   = int'(out.wake_warp[k][6*lane +: 6]);
            reason = out.wake_reason[k][2*lane +: 2];
            if (!pending[k][warp]) begin
              fail($sformatf("cycle %0d: SM%0d lane %0d wakes warp %0d, which has no wake from a bank",
                             cycle, k, lane, warp));
            end else if (pending_eligible[k][warp] > cycle) begin
              fail($sformatf("cycle %0d: SM%0d lane %0d wakes warp %0d taken cycle %0d (bank wake + 3)",
                             cycle, k, lane, warp, pending_eligible[k][warp]));
            end else if (pending_reason[k][warp] != reason) begin
              fail($sformatf("cycle %0d: SM%0d warp %0d woken with reason %0d, bank gave %0d", cycle, k,
                             warp, reason, pending_reason[k][warp]));
            end
            if (taken[warp]) begin
              fail($sformatf("cycle %0d: SM%0d warp %0d on two lanes", cycle, k, warp));
            end
            if (!misordered && lane < order.size() && warp != order[lane]) begin
              fail($sformatf("cycle %0d: SM%0d lane %0d wakes warp %0d, the next waiting warp after warp %0d is %0d",
                             cycle, k, lane, warp, (lane == 0) ? last_wake[k] : order[lane-1], order[lane]));
              misordered = 1'b1;
            end
            taken[warp] = 1'b1;
          end
        end
        if (count > 0) begin
          last_wake[k] = int'(out.wake_warp[k][6*(count-1) +: 6]);
        end

        if (count > credit_fast[k]) begin
          fail($sformatf("cycle %0d: SM%0d sends %0d wakes with at most %0d credits", cycle, k, count,
                         credit_fast[k]));
        end
        need = minimum(WAKE_LANES, minimum(eligible, credit_slow[k]));
        if (count < need) begin
          fail($sformatf("cycle %0d: SM%0d sends %0d wakes, %0d waiting with %0d credits", cycle, k, count,
                         eligible, credit_slow[k]));
        end

        for (int w = 0; w < 64; w++) begin
          if (taken[w] && pending[k][w]) begin
            wake_t wake;
            wake.cycle  = cycle;
            wake.warp   = cluster_warp(k, 6'(w));
            wake.reason = pending_reason[k][w];
            departures.push_back(wake);
            pending[k][w]          = 1'b0;
            pending_eligible[k][w] = NEVER;
          end
        end
        sent_log[k].push_back(count);
      end
    endfunction

    function int waiting_wakes();
      int count;
      count = 0;
      for (int k = 0; k < SMS; k++) begin
        for (int w = 0; w < 64; w++) begin
          count += int'(pending[k][w]);
        end
      end
      return count;
    endfunction

    // ---------------------------------------------------------------- ready
    function void check_ready(int cycle, router_outputs_t out);
      int i;
      i = index(cycle);
      for (int k = 0; k < SMS; k++) begin
        if (i >= 1 && accepted_log[k][i-1] && out.ready[k]) begin
          fail($sformatf("cycle %0d: SM%0d ready high in the cycle after an acceptance", cycle, k));
        end
        if (i >= 2 && hold_log[i-2] && out.ready[k]) begin
          fail($sformatf("cycle %0d: SM%0d ready high two cycles into bist_hold", cycle, k));
        end
      end
    endfunction

    // ==========================================================================
    // Analysis of a segment
    // ==========================================================================

    control_t controls   [$];
    pulse_t   park_pulses [$];
    pulse_t   op_pulses   [$];
    span_t    must_spans  [SET_SLOTS][$];
    span_t    maybe_spans [SET_SLOTS][$];
    int       marks       [SET_SLOTS][$];
    int       options     [SET_SLOTS][$];
    int       flushes     [SET_SLOTS][$];
    int       flush_done  [SET_SLOTS][$];
    bit       busy        [$];
    bit       unknown     [$];
    int       flush_work  [BANKS][$];
    span_t    holds       [$];
    int       remarks     [SET_SLOTS][$];
    bit       remark_sure [SET_SLOTS][$];

    function void analyse(int settle);
      int last;
      last = base + logged() - 1;
      if (logged() < 8) begin
        return;
      end
      collect_controls(last);
      collect_holds(last);
      resolve_requests(last, settle);
      classify_events(last);
      match_lookups(last);
      check_overtaking();
      account_unsent(last, settle);
      check_flushes(last, settle);
      check_flush_order(last);
      check_counts(last);
      check_feed_use(last);
      check_drained(last);
      check_bist(last);
    endfunction

    // ---------------------------------------------------------------- feed ops of the park controller
    function void collect_controls(int last);
      controls.delete();
      park_pulses.delete();
      op_pulses.delete();
      for (int c = judge_from; c <= last; c++) begin
        int count;
        count = 0;
        for (int b = 0; b < BANKS; b++) begin
          feed_t feed;
          feed = feed_at(b, c);
          if (feed.valid && feed.op > FEED_FLUSH) begin
            fail($sformatf("cycle %0d: bank %0d feed carries reserved op %0d", c, b, feed.op));
          end
          if (feed.valid && (feed.op == FEED_PARK || feed.op == FEED_REMOVE)) begin
            control_t item;
            item.cycle   = c;
            item.bank    = b;
            item.op      = feed.op;
            item.set     = feed.set;
            item.tag     = feed.tag;
            item.data    = feed.data;
            item.request = -1;
            controls.push_back(item);
            count++;
          end
        end
        if (count > 1) begin
          fail($sformatf("cycle %0d: %0d parks or removals on the feeds, the directory allows one", c, count));
        end
        if (park_err_log[index(c)] === 1'b1) begin
          pulse_t pulse;
          pulse.cycle   = c;
          pulse.warp    = err_warp_log[index(c)];
          pulse.claimed = -1;
          park_pulses.push_back(pulse);
        end else if (park_err_log[index(c)] !== 1'b0) begin
          fail($sformatf("cycle %0d: stat_park_err unknown", c));
        end
        if (op_err_log[index(c)] === 1'b1) begin
          pulse_t pulse;
          pulse.cycle   = c;
          pulse.warp    = err_warp_log[index(c)];
          pulse.claimed = -1;
          op_pulses.push_back(pulse);
        end else if (op_err_log[index(c)] !== 1'b0) begin
          fail($sformatf("cycle %0d: stat_op_err unknown", c));
        end
      end
    endfunction

    function int first_arrival(logic [7:0] warp, int from);
      foreach (arrivals[i]) begin
        if (arrivals[i].warp == warp && arrivals[i].cycle >= from) begin
          return arrivals[i].cycle;
        end
      end
      return NEVER;
    endfunction

    function int first_departure(logic [7:0] warp, int from);
      foreach (departures[i]) begin
        if (departures[i].warp == warp && departures[i].cycle >= from) begin
          return departures[i].cycle;
        end
      end
      return NEVER;
    endfunction

    function int claim_control(logic [2:0] op, logic [7:0] warp, int from, int stop, int request);
      foreach (controls[i]) begin
        if (controls[i].request < 0 && controls[i].op == op && controls[i].data[PF_WARP +: 8] == warp
            && controls[i].cycle >= from && controls[i].cycle <= stop) begin
          controls[i].request = request;
          return i;
        end
      end
      return -1;
    endfunction

    function int claim_pulse(ref pulse_t pulses [$], input logic [7:0] warp, input int from, input int stop,
                             input int request);
      foreach (pulses[i]) begin
        if (pulses[i].claimed < 0 && pulses[i].cycle >= from && pulses[i].cycle <= stop
            && (pulses[i].warp == warp
                || (park_err_log[index(pulses[i].cycle)] && op_err_log[index(pulses[i].cycle)]))) begin
          pulses[i].claimed = request;
          return i;
        end
      end
      return -1;
    endfunction

    // ---------------------------------------------------------------- park controller
    // Outcomes are read from the feeds and the error pulses; the parked and
    // pending bits of each warp decide which outcomes are allowed.
    function void resolve_requests(int last, int settle);
      int placed [WARPS];
      for (int w = 0; w < WARPS; w++) begin
        placed[w] = -1;
      end
      foreach (requests[r]) begin
        request_t   request;
        logic [7:0] warp;
        int         prior;
        request = requests[r];
        warp    = cluster_warp(request.port, request.warp);
        prior   = placed[int'(warp)];
        if (request.cycle + PARK_FEED_LAST + 2 > last) begin
          continue;
        end
        total_requests++;
        if (request.op == PARK_OP_PARK) begin
          int  wake;
          int  gone;
          bit  busy_certain;
          bit  free_certain;
          int  control;
          int  pulse;
          wake = NEVER;
          gone = NEVER;
          if (prior >= 0) begin
            wake = first_arrival(warp, requests[prior].feed_cycle + 1);
            if (wake != NEVER) begin
              gone = first_departure(warp, wake + WAKE_FORWARD);
            end
          end
          busy_certain = prior >= 0 && gone >= request.cycle + 4;
          free_certain = prior < 0 || gone <= request.cycle - 1;
          control = claim_control(FEED_PARK, warp, request.cycle + PARK_FEED_FIRST,
                                  request.cycle + PARK_FEED_LAST, r);
          pulse   = -1;
          if (control < 0) begin
            pulse = claim_pulse(park_pulses, warp, request.cycle + 1, request.cycle + ERROR_LAST, r);
          end
          if (control < 0 && pulse < 0) begin
            fail($sformatf("cycle %0d: park of warp %0d from SM%0d neither on its feed in cycles %0d-%0d nor flagged",
                           request.cycle, warp, request.port, request.cycle + PARK_FEED_FIRST,
                           request.cycle + PARK_FEED_LAST));
          end else if (control >= 0) begin
            if (busy_certain) begin
              fail($sformatf("cycle %0d: park of warp %0d, still parked or pending, was sent instead of flagged",
                             request.cycle, warp));
            end
            requests[r].outcome    = OUTCOME_PLACED;
            requests[r].feed_cycle = controls[control].cycle;
            check_park_feed(request, controls[control]);
            placed[int'(warp)] = r;
          end else begin
            if (free_certain) begin
              fail($sformatf("cycle %0d: park of warp %0d flagged as a protocol error, warp was free",
                             request.cycle, warp));
            end
            requests[r].outcome = OUTCOME_ERROR;
          end
        end else if (request.op == PARK_OP_REMOVE) begin
          int wake;
          bit parked_certain;
          bit unparked_certain;
          int control;
          wake = NEVER;
          if (prior >= 0) begin
            wake = first_arrival(warp, requests[prior].feed_cycle + 1);
          end
          parked_certain   = prior >= 0 && wake >= request.cycle + 5;
          unparked_certain = prior < 0 || wake <= request.cycle - 3;
          control = claim_control(FEED_REMOVE, warp, request.cycle + PARK_FEED_FIRST,
                                  request.cycle + PARK_FEED_LAST, r);
          if (control >= 0) begin
            requests[r].outcome    = OUTCOME_SENT;
            requests[r].feed_cycle = controls[control].cycle;
            if (unparked_certain) begin
              fail($sformatf("cycle %0d: removal of unparked warp %0d sent to bank %0d in cycle %0d",
                             request.cycle, warp, controls[control].bank, controls[control].cycle));
            end else if (prior >= 0) begin
              int park_bank;
              logic [5:0] park_set;
              park_bank = sector_bank(park_sector(requests[prior].space, requests[prior].addr));
              park_set  = sector_set(park_sector(requests[prior].space, requests[prior].addr));
              if (controls[control].bank != park_bank || controls[control].set != park_set) begin
                fail($sformatf("cycle %0d: removal of warp %0d went to bank %0d set %0d, parked in bank %0d set %0d",
                               controls[control].cycle, warp, controls[control].bank, controls[control].set,
                               park_bank, park_set));
              end
              if (controls[control].cycle <= requests[prior].feed_cycle) begin
                fail($sformatf("cycle %0d: removal of warp %0d overtakes its park (cycle %0d)",
                               controls[control].cycle, warp, requests[prior].feed_cycle));
              end
            end
          end else begin
            requests[r].outcome = OUTCOME_NOTHING;
            if (parked_certain) begin
              fail($sformatf("cycle %0d: removal of parked warp %0d not on a feed in cycles %0d-%0d",
                             request.cycle, warp, request.cycle + PARK_FEED_FIRST,
                             request.cycle + PARK_FEED_LAST));
            end
          end
        end else begin
          int pulse;
          requests[r].outcome = OUTCOME_RESERVED;
          pulse = claim_pulse(op_pulses, warp, request.cycle + 1, request.cycle + ERROR_LAST, r);
          if (pulse < 0) begin
            fail($sformatf("cycle %0d: reserved op %0d of warp %0d not flagged on stat_op_err in cycles %0d-%0d",
                           request.cycle, request.op, warp, request.cycle + 1, request.cycle + ERROR_LAST));
          end
        end
      end

      foreach (controls[i]) begin
        if (controls[i].request < 0 && controls[i].cycle <= last - settle) begin
          fail($sformatf("cycle %0d: bank %0d feed op %0d for warp %0d matches no request",
                         controls[i].cycle, controls[i].bank, controls[i].op,
                         controls[i].data[PF_WARP +: 8]));
        end
      end
      foreach (park_pulses[i]) begin
        if (park_pulses[i].claimed < 0 && park_pulses[i].cycle <= last - ERROR_LAST - 2) begin
          fail($sformatf("cycle %0d: stat_park_err (warp %0d) without an erroneous park",
                         park_pulses[i].cycle, park_pulses[i].warp));
        end
      end
      foreach (op_pulses[i]) begin
        if (op_pulses[i].claimed < 0 && op_pulses[i].cycle <= last - ERROR_LAST - 2) begin
          fail($sformatf("cycle %0d: stat_op_err (warp %0d) without a reserved op", op_pulses[i].cycle,
                         op_pulses[i].warp));
        end
      end
    endfunction

    function void check_park_feed(request_t request, control_t control);
      logic [43:0]  sector;
      logic [255:0] expected;
      logic [255:0] care;
      sector = park_sector(request.space, request.addr);
      park_fields(request, expected, care);
      if (control.bank != sector_bank(sector) || control.set != sector_set(sector)) begin
        fail($sformatf("cycle %0d: park of warp %0d on bank %0d set %0d, address gives bank %0d set %0d",
                       control.cycle, cluster_warp(request.port, request.warp), control.bank, control.set,
                       sector_bank(sector), sector_set(sector)));
      end
      if (control.tag != park_tag(request.port, request.space, request.addr)) begin
        fail($sformatf("cycle %0d: park of warp %0d tag %h, expected %h", control.cycle,
                       cluster_warp(request.port, request.warp), control.tag,
                       park_tag(request.port, request.space, request.addr)));
      end
      if (((control.data ^ expected) & care) != '0) begin
        fail($sformatf("cycle %0d: park of warp %0d fields %h, expected %h", control.cycle,
                       cluster_warp(request.port, request.warp), control.data[85:0], expected[85:0]));
      end
    endfunction

    // ---------------------------------------------------------------- set filter
    // A set must pass from Q (feed - 3) of a park until the bank frees the way.
    // It must drop when the bank has shown it empty for five cycles and no park
    // or discarded park of the set is near.
    function void classify_events(int last);
      for (int s = 0; s < SET_SLOTS; s++) begin
        must_spans[s].delete();
        maybe_spans[s].delete();
      end
      foreach (lives[i]) begin
        span_t must;
        span_t maybe;
        int    place;
        place       = slot(lives[i].bank, lives[i].set);
        must.first   = lives[i].feed_cycle - EVENT_FEED;
        must.last  = lives[i].placed ? ((lives[i].free_cycle < 0) ? NEVER : lives[i].free_cycle)
                                      : lives[i].feed_cycle;
        maybe.first  = lives[i].feed_cycle - PARK_FEED_LAST;
        maybe.last = maximum(lives[i].feed_cycle + 12,
                              (lives[i].show_until >= NEVER - 16) ? NEVER : lives[i].show_until + 6);
        must_spans[place].push_back(must);
        maybe_spans[place].push_back(maybe);
      end
      foreach (requests[r]) begin
        if (requests[r].op == PARK_OP_PARK && requests[r].outcome != OUTCOME_PLACED) begin
          span_t      maybe;
          logic [43:0] sector;
          sector      = park_sector(requests[r].space, requests[r].addr);
          maybe.first  = requests[r].cycle;
          maybe.last = requests[r].cycle + 12;
          maybe_spans[slot(sector_bank(sector), sector_set(sector))].push_back(maybe);
        end
      end

      foreach (events[e]) begin
        int  cycle;
        int  place;
        bit  mode_any;
        bit  mode_all;
        bit  must;
        bit  maybe;
        bit  shown;
        bit  steady;
        cycle    = events[e].cycle;
        place    = slot(events[e].bank, events[e].set);
        mode_any = 1'b0;
        mode_all = 1'b1;
        for (int t = cycle - 3; t <= cycle + 3; t++) begin
          bit mode;
          mode = (t >= base && t <= last) ? mode_log[index(t)] : 1'b0;
          mode_any |= mode;
          mode_all &= mode;
        end
        must  = 1'b0;
        maybe = 1'b0;
        foreach (must_spans[place][i]) begin
          if (cycle >= must_spans[place][i].first && cycle <= must_spans[place][i].last) begin
            must = 1'b1;
          end
        end
        foreach (maybe_spans[place][i]) begin
          if (cycle >= maybe_spans[place][i].first && cycle <= maybe_spans[place][i].last) begin
            maybe = 1'b1;
          end
        end
        shown  = 1'b0;
        steady = cycle - 1 >= base && cycle + 1 <= last;
        for (int t = cycle - 4; t <= cycle; t++) begin
          if (t < base || occupancy_log[events[e].bank][index(t)][events[e].set] !== 1'b0) begin
            shown = 1'b1;
          end
        end
        for (int t = cycle - 1; t <= cycle + 1 && steady; t++) begin
          steady &= occupancy_log[events[e].bank][index(t)][events[e].set] === 1'b1;
        end
        if (mode_all) begin
          events[e].kind = KIND_BIST;
        end else if (mode_any) begin
          events[e].kind = KIND_EITHER;
        end else if (must || steady) begin
          events[e].kind = KIND_PASS;
          if (occupancy_log[events[e].bank][index(cycle)][events[e].set] === 1'b0) begin
            total_unshown++;
          end
        end else if (!shown && !maybe) begin
          events[e].kind = KIND_DROP;
        end else begin
          events[e].kind = KIND_EITHER;
        end
      end
    endfunction

    // ---------------------------------------------------------------- lookups on the feeds
    function void match_lookups(int last);
      int last_sent [SOURCES][BANKS];
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          last_sent[s][b] = -1;
        end
      end
      for (int c = judge_from; c <= last; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          feed_t feed;
          int    number;
          int    e;
          feed = feed_at(b, c);
          if (!(feed.valid && (feed.op == FEED_WRITE || feed.op == FEED_ATOMIC))) begin
            continue;
          end
          number = int'(feed.data[31:0]);
          if (!serial_index.exists(number)) begin
            fail($sformatf("cycle %0d: bank %0d lookup (set %0d, data id %0d) matches no event", c, b,
                           feed.set, number));
            continue;
          end
          e = serial_index[number];
          if (events[e].sent >= 0) begin
            fail($sformatf("cycle %0d: bank %0d repeats the event of cycle %0d (first sent in cycle %0d)",
                           c, b, events[e].cycle, events[e].sent));
            continue;
          end
          events[e].sent = c;
          total_sent++;
          longest_wait = maximum(longest_wait, c - events[e].cycle);
          if (events[e].bank != b) begin
            fail($sformatf("cycle %0d: event of source %0d, cycle %0d for bank %0d reached bank %0d", c,
                           events[e].source, events[e].cycle, events[e].bank, b));
          end
          if (feed.set !== events[e].set || feed.tag !== events[e].tag || feed.op !== events[e].op
              || feed.mask !== events[e].mask || feed.data !== events[e].data) begin
            fail($sformatf("cycle %0d: bank %0d lookup of the source %0d event of cycle %0d: op %0d set %0d tag %h mask %h, expected op %0d set %0d tag %h mask %h%s",
                           c, b, events[e].source, events[e].cycle, feed.op, feed.set, feed.tag, feed.mask,
                           events[e].op, events[e].set, events[e].tag, events[e].mask,
                           (feed.data !== events[e].data) ? ", data differs" : ""));
          end
          if (c < events[e].cycle + EVENT_FEED) begin
            fail($sformatf("cycle %0d: event of cycle %0d on the feed taken cycle %0d", c, events[e].cycle,
                           events[e].cycle + EVENT_FEED));
          end
          if (events[e].kind == KIND_DROP) begin
            fail($sformatf("cycle %0d: bank %0d looks up the event of cycle %0d to set %0d, shown empty and not in flight",
                           c, b, events[e].cycle, events[e].set));
          end
          if (events[e].kind == KIND_BIST) begin
            fail($sformatf("cycle %0d: bank %0d looks up the event of cycle %0d taken during bist_mode", c, b,
                           events[e].cycle));
          end
          if (events[e].cycle < last_sent[events[e].source][b]) begin
            fail($sformatf("cycle %0d: source %0d event of cycle %0d overtaken by its event of cycle %0d on bank %0d",
                           c, events[e].source, events[e].cycle, last_sent[events[e].source][b], b));
          end
          last_sent[events[e].source][b] = maximum(last_sent[events[e].source][b], events[e].cycle);
        end
      end
    endfunction

    // The datasheet leaves the order among sources open. A fair arbiter lets
    // few younger events overtake a waiting one, so more than eight is an error.
    function void check_overtaking();
      foreach (events[e]) begin
        int overtaken;
        if (events[e].sent <= events[e].cycle + EVENT_FEED) begin
          continue;
        end
        overtaken = 0;
        for (int t = events[e].cycle + EVENT_FEED; t < events[e].sent; t++) begin
          feed_t feed;
          feed = feed_at(events[e].bank, t);
          if (lookup_at(events[e].bank, t) && serial_index.exists(int'(feed.data[31:0]))
              && events[serial_index[int'(feed.data[31:0])]].cycle > events[e].cycle) begin
            overtaken++;
          end
        end
        most_overtaken = maximum(most_overtaken, overtaken);
        if (overtaken > OVERTAKE_LIMIT) begin
          fail($sformatf("cycle %0d: bank %0d event of source %0d (cycle %0d) overtaken by %0d younger lookups",
                         events[e].sent, events[e].bank, events[e].source, events[e].cycle, overtaken));
        end
      end
    endfunction

    // ---------------------------------------------------------------- events that never reached a feed
    // An event that passed the filter may overflow only if an earlier event of
    // its source and bank still waits for the feed after the event's own queue
    // cycle (S + 1). One event a cycle from one source fits in every bank.
    function void account_unsent(int last, int settle);
      int latest [SOURCES][BANKS];
      for (int s = 0; s < SET_SLOTS; s++) begin
        marks[s].delete();
        options[s].delete();
      end
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          latest[s][b] = -1;
        end
      end
      foreach (events[e]) begin
        int place;
        int queued_until;
        int holding;
        total_events++;
        queued_until = latest[events[e].source][events[e].bank];
        latest[events[e].source][events[e].bank] = maximum(queued_until, events[e].sent);
        if (events[e].sent >= 0) begin
          continue;
        end
        place = slot(events[e].bank, events[e].set);
        if (events[e].cycle > last - settle) begin
          options[place].push_back(events[e].cycle);
          continue;
        end
        holding = hold_around(events[e].cycle);
        case (events[e].kind)
          KIND_PASS: begin
            bit queued;
            queued = queued_until > events[e].cycle + EVENT_FEED - 1;
            if (!queued) begin
              fail($sformatf("cycle %0d: event of source %0d to bank %0d set %0d lost, its queue was empty",
                             events[e].cycle, events[e].source, events[e].bank, events[e].set));
            end
            if (holding == HOLD_NONE) begin
              marks[place].push_back(events[e].cycle);
            end else if (holding == HOLD_EDGE) begin
              options[place].push_back(events[e].cycle);
            end else begin
              total_held++;
            end
            total_overflowed++;
          end
          KIND_DROP: begin
            total_dropped++;
          end
          KIND_BIST: begin
            total_bist++;
          end
          default: begin
            if (holding != HOLD_ALL) begin
              options[place].push_back(events[e].cycle);
            end
            total_either++;
          end
        endcase
      end
    endfunction

    // An event that overflows while bist_hold is high marks no set. The cycles
    // around the event decide, and an event near an edge of the hold may mark.
    function int hold_around(int cycle);
      int high;
      int count;
      high  = 0;
      count = 0;
      for (int t = cycle - 1; t <= cycle + 3; t++) begin
        if (t >= base && t < base + logged()) begin
          high += int'(hold_log[index(t)]);
          count++;
        end
      end
      if (high == 0) begin
        return HOLD_NONE;
      end
      return (high == count && count == 5) ? HOLD_ALL : HOLD_EDGE;
    endfunction

    // ---------------------------------------------------------------- flush vector
    // An overflow of cycle S is covered by the set's first flush from S + L on.
    // L is the router's own constant from 3 to 5: the largest L that explains
    // every flush is taken, since it is the strictest cover.
    function void check_flushes(int last, int settle);
      string messages [$];
      string first    [$];
      for (int s = 0; s < SET_SLOTS; s++) begin
        flushes[s].delete();
      end
      for (int c = judge_from; c <= last; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          feed_t feed;
          feed = feed_at(b, c);
          if (feed.valid && feed.op == FEED_FLUSH) begin
            flushes[slot(b, feed.set)].push_back(c);
          end
        end
      end
      flush_latency = -1;
      for (int latency = FLUSH_LAST; latency >= FLUSH_FIRST && flush_latency < 0; latency--) begin
        messages.delete();
        cover_marks(latency, last, settle, messages);
        if (messages.size() == 0) begin
          flush_latency = latency;
        end else if (latency == FLUSH_FIRST) begin
          first = messages;
        end
      end
      if (flush_latency < 0) begin
        foreach (first[i]) begin
          fail(first[i]);
        end
        flush_latency = FLUSH_FIRST;
        messages.delete();
        cover_marks(flush_latency, last, settle, messages);
      end
    endfunction

    function void cover_marks(int latency, int last, int settle, ref string messages [$]);
      for (int s = 0; s < SET_SLOTS; s++) begin
        int next_mark;
        int next_option;
        int next_hold;
        int next_park;
        bit hold_open;
        int hold_from;
        bit park_open;
        flush_done[s].delete();
        next_mark   = 0;
        next_option = 0;
        foreach (marks[s][m]) begin
          flush_done[s].push_back(NEVER);
        end
        next_hold   = 0;
        next_park   = 0;
        hold_open   = 1'b0;
        hold_from   = NEVER;
        park_open   = 1'b0;
        foreach (flushes[s][f]) begin
          int  c;
          bit  justified;
          c = flushes[s][f];
          justified = 1'b0;
          while (next_hold < holds.size() && holds[next_hold].first < c) begin
            hold_open = 1'b1;
            hold_from = holds[next_hold].first + HOLD_FLUSH;
            next_hold++;
          end
          while (next_park < remarks[s].size() && remarks[s][next_park] < c) begin
            park_open = 1'b1;
            next_park++;
          end
          if (hold_open && c >= hold_from) begin
            hold_open = 1'b0;
            justified = 1'b1;
          end
          if (park_open) begin
            park_open = 1'b0;
            justified = 1'b1;
          end
          while (next_mark < marks[s].size() && marks[s][next_mark] + latency <= c) begin
            flush_done[s][next_mark] = c;
            next_mark++;
            justified = 1'b1;
          end
          while (next_option < options[s].size() && options[s][next_option] + latency <= c) begin
            next_option++;
            justified = 1'b1;
          end
          if (!justified) begin
            messages.push_back($sformatf("cycle %0d: bank %0d flush of set %0d, no event of the set overflowed outside bist_hold and no bist_hold or park asked for it",
                                         c, s / SETS, s % SETS));
          end
        end
        for (int m = next_mark; m < marks[s].size(); m++) begin
          if (marks[s][m] <= last - settle) begin
            messages.push_back($sformatf("cycle %0d: bank %0d set %0d overflowed, no flush of the set followed",
                                         marks[s][m], s / SETS, s % SETS));
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- flush order
    // Each bank's flush pointer starts at set 0 after a reset and steps one
    // set with every flush. A flush takes the set at the pointer when it is
    // marked, else the lowest marked set. A flush is judged only against sets
    // surely marked when it was chosen: an overflow from FLUSH_LAST cycles on,
    // and a bist_hold or a park in it from the cycles that collect_holds
    // gives, each until the set's next flush. The cover latency is not
    // needed, so the check stands even where check_flushes has failed. Marks
    // end at a hold, because bist_exit clears the flush vector, and so do hold
    // marks two cycles before the hold falls.
    function void check_flush_order(int last);
      logic [SETS-1:0] marked [BANKS][$];
      for (int b = 0; b < BANKS; b++) begin
        marked[b].delete();
        for (int c = base; c <= last; c++) begin
          marked[b].push_back('0);
        end
      end

      for (int place = 0; place < SET_SLOTS; place++) begin
        int bank;
        int set;
        bank = place / SETS;
        set  = place % SETS;
        foreach (marks[place][m]) begin
          int stop;
          stop = minimum(next_flush(place, marks[place][m] + FLUSH_FIRST), last + 1);
          foreach (holds[h]) begin
            if (holds[h].last + 4 >= marks[place][m] && holds[h].first < stop) begin
              stop = maximum(holds[h].first, marks[place][m]);
            end
          end
          for (int t = marks[place][m] + FLUSH_LAST; t < stop; t++) begin
            marked[bank][index(t)][set] = 1'b1;
          end
        end
        foreach (holds[h]) begin
          int stop;
          stop = minimum(next_flush(place, holds[h].first + HOLD_FLUSH), minimum(holds[h].last - 1, last + 1));
          for (int t = holds[h].first + HOLD_FLUSH; t < stop; t++) begin
            marked[bank][index(t)][set] = 1'b1;
          end
        end
        foreach (remarks[place][r]) begin
          int stop;
          if (!remark_sure[place][r]) begin
            continue;
          end
          stop = minimum(next_flush(place, remarks[place][r] + 1), last + 1);
          foreach (holds[h]) begin
            if (holds[h].first < remarks[place][r] && holds[h].last + 3 >= remarks[place][r]) begin
              stop = minimum(stop, holds[h].last - 1);
            end
          end
          for (int t = remarks[place][r] + 1; t < stop; t++) begin
            marked[bank][index(t)][set] = 1'b1;
          end
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        int pointer;
        pointer = 0;
        for (int c = judge_from; c <= last; c++) begin
          feed_t feed;
          int    chosen;
          feed = feed_at(b, c);
          if (!feed.valid || feed.op != FEED_FLUSH) begin
            continue;
          end
          chosen = int'(feed.set);
          if (chosen != pointer && marked[b][index(c)][pointer]) begin
            fail($sformatf("cycle %0d: bank %0d flushes set %0d while set %0d at its flush pointer is marked",
                           c, b, chosen, pointer));
          end else if (chosen != pointer) begin
            for (int lower = 0; lower < chosen; lower++) begin
              if (marked[b][index(c)][lower]) begin
                fail($sformatf("cycle %0d: bank %0d flushes set %0d with its flush pointer at set %0d, passing marked set %0d",
                               c, b, chosen, pointer, lower));
                break;
              end
            end
          end
          pointer = (pointer + 1) % SETS;
        end
      end
    endfunction

    // ---------------------------------------------------------------- bist_hold spans and parks in them
    // bist_hold in cycle c sets every flush bit for the feeds from c + 3 on.
    // A park on a feed in cycle p, with bist_hold two cycles before, marks
    // its set again for the feeds from p + 1 on.
    function void collect_holds(int last);
      holds.delete();
      for (int s = 0; s < SET_SLOTS; s++) begin
        remarks[s].delete();
        remark_sure[s].delete();
      end
      for (int c = judge_from + 1; c <= last; c++) begin
        if (hold_log[index(c)] && !hold_log[index(c - 1)]) begin
          span_t span;
          span.first = c;
          span.last  = c;
          while (span.last < last && hold_log[index(span.last + 1)]) begin
            span.last++;
          end
          holds.push_back(span);
        end
      end
      foreach (controls[i]) begin
        bit any;
        bit all;
        any = 1'b0;
        all = 1'b1;
        if (controls[i].op != FEED_PARK) begin
          continue;
        end
        for (int t = controls[i].cycle - 3; t <= controls[i].cycle - 1; t++) begin
          bit high;
          high = t >= base && hold_log[index(t)];
          any |= high;
          all &= high;
        end
        if (any) begin
          remarks[slot(controls[i].bank, controls[i].set)].push_back(controls[i].cycle);
          remark_sure[slot(controls[i].bank, controls[i].set)].push_back(all);
        end
      end
    endfunction

    // ---------------------------------------------------------------- statistics outputs
    // Each count must follow its events by one constant latency.
    function void check_counts(int last);
      int         drop_count     [$];
      int         overflow_count [$];
      bit         dont_care      [$];
      int         first_bad      [5];
      bit         match;
      int         hits;
      for (int c = base; c <= last; c++) begin
        drop_count.push_back(0);
        overflow_count.push_back(0);
        dont_care.push_back(1'b0);
      end
      foreach (events[e]) begin
        int i;
        i = index(events[e].cycle);
        if (events[e].sent >= 0) begin
          continue;
        end
        if (events[e].cycle > last - SETTLE) begin
          dont_care[i] = 1'b1;
        end else if (events[e].kind == KIND_DROP) begin
          drop_count[i]++;
        end else if (events[e].kind == KIND_PASS) begin
          overflow_count[i]++;
        end else begin
          dont_care[i] = 1'b1;
        end
      end

      // dropped events
      hits = 0;
      for (int d = STAT_FIRST; d <= STAT_LAST; d++) begin
        first_bad[d] = -1;
        for (int c = judge_from; c + d <= last; c++) begin
          if (!dont_care[index(c)] && int'(drops_log[index(c + d)]) != drop_count[index(c)]) begin
            first_bad[d] = c;
            break;
          end
        end
        if (first_bad[d] < 0) begin
          hits++;
          if (drop_latency < 0) begin
            drop_latency = d;
          end
        end
      end
      if (hits == 0) begin
        fail($sformatf("stat_drops follows the dropped events at no latency from %0d to %0d: cycle %0d dropped %0d, stat_drops %0d one cycle later and %0d two cycles later",
                       STAT_FIRST, STAT_LAST, first_bad[2], drop_count[index(first_bad[2])],
                       drops_log[index(first_bad[2] + 1)], drops_log[index(first_bad[2] + 2)]));
      end

      // overflowed events
      hits = 0;
      for (int d = STAT_FIRST; d <= STAT_LAST; d++) begin
        first_bad[d] = -1;
        for (int c = judge_from; c + d <= last; c++) begin
          if (!dont_care[index(c)] && int'(overflows_log[index(c + d)]) != overflow_count[index(c)]) begin
            first_bad[d] = c;
            break;
          end
        end
        if (first_bad[d] < 0) begin
          hits++;
          if (overflow_latency < 0) begin
            overflow_latency = d;
          end
        end
      end
      if (hits == 0) begin
        fail($sformatf("stat_overflows follows the overflowed events at no latency from %0d to %0d: cycle %0d overflowed %0d, stat_overflows %0d one cycle later and %0d two cycles later",
                       STAT_FIRST, STAT_LAST, first_bad[2], overflow_count[index(first_bad[2])],
                       overflows_log[index(first_bad[2] + 1)], overflows_log[index(first_bad[2] + 2)]));
      end

      // lookups
      hits = 0;
      for (int d = 0; d <= LOOKUP_STAT_LAST; d++) begin
        first_bad[d] = -1;
        for (int c = judge_from; c + d <= last && first_bad[d] < 0; c++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (lookups_log[index(c + d)][b] !== lookup_at(b, c)) begin
              first_bad[d] = c;
              break;
            end
          end
        end
        if (first_bad[d] < 0) begin
          hits++;
          if (lookup_latency < 0) begin
            lookup_latency = d;
          end
        end
      end
      if (hits == 0) begin
        fail($sformatf("stat_lookups follows the feeds at no latency from 0 to %0d: cycle %0d feeds %b%b%b%b, stat_lookups %b then %b",
                       LOOKUP_STAT_LAST, first_bad[1], lookup_at(3, first_bad[1]), lookup_at(2, first_bad[1]),
                       lookup_at(1, first_bad[1]), lookup_at(0, first_bad[1]), lookups_log[index(first_bad[1])],
                       lookups_log[index(first_bad[1] + 1)]));
      end
    endfunction

    // ---------------------------------------------------------------- use of feed cycles
    // Lookups that wait leave the feed idle only for a bank's service cycle,
    // flush work leaves it idle only for one, and both kinds of demand get a
    // lookup-free cycle in every 16. Waiting lookups get 14 cycles in 16, and
    // one in every 17 whatever parks and removals take, except where flushes
    // go ahead of them in bist_hold.
    function void check_feed_use(int last);
      for (int b = 0; b < BANKS; b++) begin
        int waiting [$];
        bit demand  [$];
        int work    [$];
        bit ahead   [$];
        int gap;
        for (int c = base; c <= last; c++) begin
          waiting.push_back(0);
          work.push_back(0);
        end
        foreach (events[e]) begin
          if (events[e].bank == b && events[e].sent > events[e].cycle + EVENT_FEED) begin
            for (int t = events[e].cycle + EVENT_FEED; t < events[e].sent; t++) begin
              waiting[index(t)]++;
            end
          end
        end
        for (int p = b * SETS; p < (b + 1) * SETS; p++) begin
          foreach (marks[p][m]) begin
            for (int t = marks[p][m] + flush_latency + 2; t < flush_done[p][m] && t <= last; t++) begin
              work[index(t)]++;
            end
          end
        end
        add_hold_work(b, last, work);
        check_hold_flushes(b, last, work, ahead);

        // lookup gap and queue wait
        gap = 0;
        for (int c = judge_from + 4; c <= last; c++) begin
          if (waiting[index(c)] > 0 && !ahead[index(c)] && !lookup_at(b, c)) begin
            gap++;
          end else begin
            gap = 0;
          end
          longest_gap = maximum(longest_gap, gap);
          if (gap == LOOKUP_GAP) begin
            fail($sformatf("cycles %0d-%0d: bank %0d feeds no lookup in %0d cycles while events wait",
                           c - LOOKUP_GAP + 1, c, b, LOOKUP_GAP));
          end
        end
        foreach (events[e]) begin
          int queued;
          bit in_hold;
          if (events[e].bank != b || events[e].sent < 0) begin
            continue;
          end
          queued  = events[e].sent - events[e].cycle - EVENT_FEED;
          in_hold = 1'b0;
          for (int t = events[e].cycle + EVENT_FEED; t < events[e].sent; t++) begin
            in_hold |= ahead[index(t)];
          end
          if (queued > QUEUE_WAIT_LAST && !in_hold) begin
            fail($sformatf("cycle %0d: bank %0d event of source %0d (cycle %0d) waited %0d cycles in its queue, at most %0d",
                           events[e].sent, b, events[e].source, events[e].cycle, queued, QUEUE_WAIT_LAST));
          end
        end

        for (int c = judge_from + 4; c <= last; c++) begin
          feed_t feed;
          bit    service;
          feed = feed_at(b, c);
          service = 1'b0;
          for (int t = c - 4; t <= c - 1; t++) begin
            service |= service_log[b][index(t)];
          end
          if (!feed.valid && waiting[index(c)] > 0 && !service) begin
            fail($sformatf("cycle %0d: bank %0d feed idle while %0d events wait", c, b, waiting[index(c)]));
          end
          if (!feed.valid && work[index(c)] > 0 && !service) begin
            fail($sformatf("cycle %0d: bank %0d feed idle with flush work", c, b));
          end
        end

        for (int c = judge_from + 4; c + 15 <= last; c++) begin
          bit loaded;
          bit serviced;
          bit flushing;
          bit held;
          int spare;
          int free;
          held     = 1'b0;
          loaded   = 1'b1;
          serviced = 1'b1;
          flushing = 1'b1;
          spare    = 0;
          free     = 0;
          for (int t = c; t <= c + 15; t++) begin
            feed_t feed;
            feed = feed_at(b, t);
            loaded &= waiting[index(t)] > 0;
            held   |= ahead[index(t)];
            if (!feed.valid || feed.op == FEED_FLUSH) begin
              spare++;
            end
            if (!lookup_at(b, t)) begin
              free++;
            end
          end
          for (int t = c - 4; t <= c + 15; t++) begin
            serviced &= service_log[b][index(t)];
            flushing &= work[index(t)] > 0;
          end
          if (loaded && !held && spare > 2) begin
            fail($sformatf("cycles %0d-%0d: bank %0d leaves %0d of 16 cycles without lookups while events wait",
                           c, c + 15, b, spare));
          end
          if ((serviced || flushing) && free == 0) begin
            fail($sformatf("cycles %0d-%0d: bank %0d has %s and no lookup-free cycle", c, c + 15, b,
                           serviced ? "service_req" : "flush work"));
          end
        end

        for (int c = judge_from + 4; c + 40 <= last; c++) begin
          bit both;
          int idle;
          int flush;
          both  = 1'b1;
          idle  = 0;
          flush = 0;
          for (int t = c - 4; t <= c + 40 && both; t++) begin
            both &= service_log[b][index(t)] && work[index(t)] > 0;
          end
          if (!both) begin
            continue;
          end
          for (int t = c; t <= c + 40; t++) begin
            feed_t feed;
            feed = feed_at(b, t);
            idle  += int'(!feed.valid);
            flush += int'(feed.valid && feed.op == FEED_FLUSH);
          end
          if (idle + flush >= 4 && (idle == 0 || flush == 0)) begin
            fail($sformatf("cycles %0d-%0d: bank %0d with service_req and flush work gives its %0d free cycles %s",
                           c, c + 40, b, idle + flush, (idle == 0) ? "all to flushes" : "none to flushes"));
            break;
          end
        end
        flush_work[b] = work;
      end
    endfunction

    // Between bist_hold rising and each set's first flush after it, the set
    // is flush work, and so is a set between a park that marks it again and
    // the set's next flush.
    function void add_hold_work(input int bank, input int last, ref int work [$]);
      foreach (holds[h]) begin
        for (int s = 0; s < SETS; s++) begin
          int first;
          first = next_flush(slot(bank, 6'(s)), holds[h].first + HOLD_FLUSH);
          for (int t = holds[h].first + HOLD_FLUSH; t < first && t <= last; t++) begin
            work[index(t)]++;
          end
        end
      end
      for (int s = bank * SETS; s < (bank + 1) * SETS; s++) begin
        foreach (remarks[s][r]) begin
          if (remark_sure[s][r]) begin
            for (int t = remarks[s][r] + 1; t < next_flush(s, remarks[s][r] + 1) && t <= last; t++) begin
              work[index(t)]++;
            end
          end
        end
      end
    endfunction

    function int next_flush(int place, int from);
      foreach (flushes[place][f]) begin
        if (flushes[place][f] >= from) begin
          return flushes[place][f];
        end
      end
      return NEVER;
    endfunction

    // ---------------------------------------------------------------- flushes ahead of lookups in bist_hold
    // While bist_hold keeps parks out, a bank with flush work takes no lookup
    // and flushes at least every second cycle, so its 64 flushes after the
    // hold rises fit in 128 cycles and the parks, removals and repeat flushes
    // among them.
    function void check_hold_flushes(int bank, int last, ref int work [$], ref bit ahead [$]);
      int idle_run;
      bit reported;
      ahead.delete();
      for (int c = base; c <= last; c++) begin
        bit any;
        any = 1'b0;
        for (int t = c - 3; t <= c; t++) begin
          any |= t >= base && hold_log[index(t)];
        end
        ahead.push_back(any && (work[index(c)] > 0 || (feed_at(bank, c).valid && feed_at(bank, c).op == FEED_FLUSH)));
      end

      reported = 1'b0;
      idle_run = 0;
      for (int c = judge_from + 3; c <= last; c++) begin
        bit sure;
        sure = work[index(c)] > 0;
        for (int t = c - 3; t <= c - 1; t++) begin
          sure &= hold_log[index(t)];
        end
        idle_run = (sure && !feed_at(bank, c).valid) ? idle_run + 1 : 0;
        if (!reported && sure && lookup_at(bank, c)) begin
          fail($sformatf("cycle %0d: bank %0d looks up an event while it has flush work in bist_hold", c, bank));
          reported = 1'b1;
        end
        if (!reported && idle_run == 2) begin
          fail($sformatf("cycles %0d-%0d: bank %0d feed idle twice in a row with flush work in bist_hold", c - 1, c,
                         bank));
          reported = 1'b1;
        end
      end

      foreach (holds[h]) begin
        int  start;
        int  finish;
        int  others;
        bit  first [int];
        first.delete();
        start  = holds[h].first + HOLD_FLUSH;
        finish = -1;
        for (int s = bank * SETS; s < (bank + 1) * SETS; s++) begin
          int f;
          f = next_flush(s, start);
          if (f > holds[h].last) begin
            finish = NEVER;
            break;
          end
          finish = maximum(finish, f);
          first[f] = 1'b1;
        end
        if (finish == NEVER) begin
          continue;
        end
        others = 0;
        for (int c = start; c <= finish; c++) begin
          feed_t feed;
          feed = feed_at(bank, c);
          if (feed.valid && (feed.op == FEED_PARK || feed.op == FEED_REMOVE
                             || (feed.op == FEED_FLUSH && !first.exists(c)))) begin
            others++;
          end
        end
        longest_flush = maximum(longest_flush, finish - start + 1);
        if (finish - start + 1 > BIST_FLUSH_SPAN + 2 * others) begin
          fail($sformatf("cycles %0d-%0d: bank %0d takes %0d cycles for the 64 flushes of bist_hold, %0d allowed with %0d other feed operations",
                         start, finish, bank, finish - start + 1, BIST_FLUSH_SPAN + 2 * others, others));
        end
      end
    endfunction

    // ---------------------------------------------------------------- bist_drained
    // bist_drained must be low in every cycle with work in flight, and a feed
    // op is in flight until its bank could answer (feed + 5). It is required
    // high only during bist_hold, the one time its user reads it.
    function void check_drained(int last);
      busy.delete();
      unknown.delete();
      for (int c = base; c <= last; c++) begin
        busy.push_back(1'b0);
        unknown.push_back(1'b0);
      end
      foreach (requests[r]) begin
        int stop;
        stop = (requests[r].feed_cycle >= 0) ? requests[r].feed_cycle + BANK_ANSWER : requests[r].cycle + 4;
        if (requests[r].outcome == OUTCOME_OPEN) begin
          stop = last;
        end
        for (int t = requests[r].cycle; t <= minimum(stop, last); t++) begin
          busy[index(t)] = 1'b1;
        end
      end
      foreach (lives[i]) begin
        int wake;
        wake = first_arrival(lives[i].warp, lives[i].feed_cycle + 1);
        for (int t = lives[i].feed_cycle; t <= minimum(wake, last); t++) begin
          busy[index(t)] = 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int c = base; c <= last; c++) begin
          if (flush_work[b].size() > index(c) && flush_work[b][index(c)] > 0) begin
            busy[index(c)] = 1'b1;
          end
        end
      end
      for (int s = 0; s < SET_SLOTS; s++) begin
        foreach (marks[s][m]) begin
          for (int t = marks[s][m] + 1; t <= minimum(flush_done[s][m], last); t++) begin
            busy[index(t)] = 1'b1;
          end
        end
        foreach (flushes[s][f]) begin
          for (int t = flushes[s][f]; t <= minimum(flushes[s][f] + BANK_ANSWER, last); t++) begin
            busy[index(t)] = 1'b1;
          end
        end
        foreach (options[s][o]) begin
          int stop;
          stop = options[s][o] + 40;
          foreach (flushes[s][f]) begin
            if (flushes[s][f] >= options[s][o] + flush_latency) begin
              stop = flushes[s][f];
              break;
            end
          end
          for (int t = options[s][o] + 1; t <= minimum(stop, last); t++) begin
            unknown[index(t)] = 1'b1;
          end
        end
      end
      for (int c = judge_from + 8; c <= last; c++) begin
        bit all_busy;
        bit all_quiet;
        all_busy  = 1'b1;
        all_quiet = 1'b1;
        for (int t = c - 3; t <= c; t++) begin
          all_busy &= busy[index(t)];
        end
        for (int t = c - 6; t <= c; t++) begin
          all_quiet &= !busy[index(t)] && !unknown[index(t)] && hold_log[index(t)];
        end
        if (all_busy && drained_log[index(c)] !== 1'b0) begin
          fail($sformatf("cycle %0d: bist_drained high while a warp is parked or a request or flush is in flight", c));
          break;
        end
        if (all_quiet && drained_log[index(c)] !== 1'b1) begin
          fail($sformatf("cycle %0d: bist_drained low during bist_hold with no warp parked and no request or flush in flight", c));
          break;
        end
      end

      // The register in cycle c also needs bist_hold in cycle c - 2 and no
      // park, removal or flush on a feed in the eight cycles up to c - 2.
      // Lookups do not count. The reset clears that count, so the cycles
      // before the release count as busy.
      for (int c = base; c <= last; c++) begin
        bit idle;
        if (drained_log[index(c)] !== 1'b1) begin
          continue;
        end
        idle = c - DRAIN_QUIET - 1 > base && hold_log[index(c - 2)];
        for (int t = c - DRAIN_QUIET - 1; t <= c - 2 && idle; t++) begin
          for (int b = 0; b < BANKS; b++) begin
            idle &= !feed_at(b, t).valid || lookup_at(b, t);
          end
        end
        if (!idle) begin
          fail($sformatf("cycle %0d: bist_drained high without bist_hold in cycle %0d or within %0d cycles of a park, removal, flush or the release (cycle %0d)",
                         c, c - 2, DRAIN_QUIET, base));
          break;
        end
      end
    endfunction

    // ---------------------------------------------------------------- BIST entry and mode
    function void check_bist(int last);
      for (int c = judge_from + 1; c <= last; c++) begin
        if (hold_log[index(c)] && !hold_log[index(c - 1)]) begin
          int stop;
          stop = c;
          while (stop < last && hold_log[index(stop + 1)]) begin
            stop++;
          end
          for (int b = 0; b < BANKS; b++) begin
            for (int s = 0; s < SETS; s++) begin
              if (next_flush(slot(b, 6'(s)), c + HOLD_FLUSH) > stop) begin
                fail($sformatf("cycles %0d-%0d: bist_hold without a flush of bank %0d set %0d", c, stop, b, s));
              end
            end
          end
        end
        if (mode_log[index(c)] && !mode_log[index(c - 1)]) begin
          for (int place = 0; place < SET_SLOTS; place++) begin
            foreach (remarks[place][r]) begin
              if (remark_sure[place][r] && remarks[place][r] < c && next_flush(place, remarks[place][r] + 1) >= c) begin
                fail($sformatf("cycle %0d: park on bank %0d set %0d in bist_hold, no flush of the set before bist_mode (cycle %0d)",
                               remarks[place][r], place / SETS, place % SETS, c));
              end
            end
          end
        end
        if (mode_log[index(c)] && !mode_log[index(c - 1)]) begin
          int stop;
          stop = c;
          while (stop < last && mode_log[index(stop + 1)]) begin
            stop++;
          end
          // Lookups do not hold back bist_drained, so up to one queued event
          // of each source may still reach a bank in the first cycles of
          // bist_mode. No waiter is left for it to wake.
          for (int t = c + 3; t <= stop; t++) begin
            for (int b = 0; b < BANKS; b++) begin
              if (feed_at(b, t).valid !== 1'b0 && (!lookup_at(b, t) || t > c + 2 + SOURCES)) begin
                fail($sformatf("cycle %0d: bank %0d feed valid during bist_mode (from cycle %0d)", t, b, c));
                t = stop;
                break;
              end
            end
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- report
    function void summary(string name);
      $display("checked %s: %0d events (%0d looked up, %0d dropped, %0d overflowed, %0d dropped in bist_mode, %0d either way), %0d park requests, %0d wakes, longest wait %0d cycles",
               name, total_events, total_sent, total_dropped, total_overflowed, total_bist, total_either,
               total_requests, total_wakes, longest_wait);
      $display("at most %0d younger lookups went ahead of a waiting event, longest gap between lookups while events waited %0d cycles",
               most_overtaken, longest_gap);
      $display("%0d events had to pass on a park in flight while the bank showed the set empty", total_unshown);
      $display("latency: stat_lookups %0d, stat_drops %0d, stat_overflows %0d, first covering flush %0d",
               lookup_latency, drop_latency, overflow_latency, flush_latency);
      $display("%0d events overflowed in bist_hold without a mark, longest span of a bank's 64 bist_hold flushes %0d cycles",
               total_held, longest_flush);
    endfunction

  endclass

endpackage
