// ============================================================================
// wam_bank_model_pkg.sv: reference model of one watch bank
// ============================================================================

package wam_bank_model_pkg;

  import wam_pkg::*;

  // ---------------------------------------------------------------- timing
  localparam int     WAKE_DELAY      = 5;
  localparam longint NEVER           = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO        = -1000;

  // A way freed by the operation in slot F can be taken by parks from slot
  // F + 5 on. A park closer behind the free still finds the way held.
  localparam int     FREE_TO_PARK    = 5;

  localparam int     OCCUPANCY_EARLY = 1;
  localparam int     OCCUPANCY_RISE  = 3;
  localparam int     OCCUPANCY_KEEP  = 3;
  localparam int     OCCUPANCY_HOLD  = 8;

  // Ticks within one cycle of a park's slot may or may not reach its counter.
  localparam int     TICK_RACE_FROM  = -1;
  localparam int     TICK_RACE_TO    = 1;

  localparam int     EXPIRY_EARLIEST = 1;
  localparam int     EXPIRY_LATEST   = 4;
  localparam int     SERVICE_HOLD    = 6;

  // ---------------------------------------------------------------- feed and wake words
  typedef struct packed {
    logic                 valid;
    logic [FEED_OP_W-1:0] op;
    logic [SET_W-1:0]     set;
    logic [PTAG_W-1:0]    tag;
    logic [MASK_W-1:0]    mask;
    logic [DATA_W-1:0]    data;
  } feed_t;

  typedef struct packed {
    logic [WAKE_LANES-1:0]          valid;
    logic [WAKE_LANES*WARP_W-1:0]   warp;
    logic [WAKE_LANES*REASON_W-1:0] reason;
  } wake_t;

  // ---------------------------------------------------------------- way state
  typedef struct {
    bit              valid;
    bit              value_lost;
    bit [PTAG_W-1:0] tag;
    bit [2:0]        offset;
    bit              wide;
    bit [3:0]        pred;
    bit              space;
    bit [7:0]        warp;
    bit [63:0]       value;
    int              timeout;
    int              ticks_certain;
    int              ticks_possible;
    longint          parked;
    longint          freed;
    longint          expiry_possible;
    longint          expiry_certain;
    bit              competing;
    bit              waiting;
    int              allowance;
    longint          occupancy_hold;
    longint          service_hold;
  } way_t;

  // ---------------------------------------------------------------- word helpers
  function automatic bit [63:0] word_of(bit [DATA_W-1:0] data, bit [2:0] offset, bit wide);
    if (wide) begin
      return data[64*offset[2:1] +: 64];
    end
    return {32'd0, data[32*offset +: 32]};
  endfunction

  function automatic bit word_touched(bit [MASK_W-1:0] mask, bit [2:0] offset, bit wide);
    return wide ? |mask[8*offset[2:1] +: 8] : |mask[4*offset +: 4];
  endfunction

  function automatic bit word_full(bit [MASK_W-1:0] mask, bit [2:0] offset, bit wide);
    return wide ? &mask[8*offset[2:1] +: 8] : &mask[4*offset +: 4];
  endfunction

  function automatic bit predicate(bit [3:0] pred, bit wide, bit [63:0] word, bit [63:0] value);
    bit [63:0] w;
    bit [63:0] v;
    bit        less_signed;
    bit        less_unsigned;

    w = wide ? word : {32'd0, word[31:0]};
    v = wide ? value : {32'd0, value[31:0]};
    less_unsigned = w < v;
    if (wide) begin
      less_signed = $signed(w) < $signed(v);
    end else begin
      less_signed = $signed(w[31:0]) < $signed(v[31:0]);
    end

    case (pred)
      PRED_EQ:   return w == v;
      PRED_NE:   return w != v;
      PRED_LT_S: return less_signed;
      PRED_LE_S: return less_signed || w == v;
      PRED_GT_S: return !less_signed && w != v;
      PRED_GE_S: return !less_signed;
      PRED_LT_U: return less_unsigned;
      PRED_LE_U: return less_unsigned || w == v;
      PRED_GT_U: return !less_unsigned && w != v;
      PRED_GE_U: return !less_unsigned;
      default:   return 1'b0;
    endcase
  endfunction

  function automatic string op_name(feed_t feed);
    if (!feed.valid) begin
      return "free";
    end
    case (feed.op)
      FEED_WRITE:  return "write";
      FEED_ATOMIC: return "atomic";
      FEED_PARK:   return "park";
      FEED_REMOVE: return "remove";
      FEED_FLUSH:  return "flush";
      default:     return "reserved";
    endcase
  endfunction

  function automatic string wake_text(wake_t wake);
    string text;
    text = "";
    for (int lane = 0; lane < WAKE_LANES; lane++) begin
      if (wake.valid[lane]) begin
        text = {text, $sformatf(" lane%0d:warp%0d/r%0d", lane, wake.warp[8*lane +: 8],
                                wake.reason[2*lane +: 2])};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // ================================================================ bank model
  class wam_bank_model;

    int     ways;
    way_t   entry [SETS][MAX_WAYS];
    longint ticks [$];
    bit     set_waiting [SETS];
    bit     served_last [SETS];
    longint worst_service;

    function new(int bank_ways);
      ways = bank_ways;
      worst_service = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < MAX_WAYS; w++) begin
          entry[s][w] = '{default: 0};
          entry[s][w].occupancy_hold = LONG_AGO;
          entry[s][w].service_hold = LONG_AGO;
        end
        served_last[s] = 1'b0;
      end
      clear(LONG_AGO);
    endfunction

    // ---------------------------------------------------------------- reset and BIST exit
    // A reset restarts the timeout order as if set 63 was served last, and
    // bist_exit keeps it. The model is not told which of the two it sees, so
    // both remain possible.
    function void clear(longint hold_until);
      served_last[SETS - 1] = 1'b1;
      for (int s = 0; s < SETS; s++) begin
        set_waiting[s] = 1'b0;
        for (int w = 0; w < MAX_WAYS; w++) begin
          if (entry[s][w].valid) begin
            entry[s][w].occupancy_hold = hold_until;
            if (entry[s][w].expiry_possible != NEVER) begin
              entry[s][w].service_hold = hold_until;
            end
          end
          entry[s][w].valid = 1'b0;
          entry[s][w].value_lost = 1'b0;
          entry[s][w].parked = LONG_AGO;
          entry[s][w].freed = LONG_AGO;
          entry[s][w].expiry_possible = NEVER;
          entry[s][w].expiry_certain = NEVER;
          entry[s][w].competing = 1'b0;
          entry[s][w].waiting = 1'b0;
        end
      end
      ticks.delete();
    endfunction

    // ---------------------------------------------------------------- epoch ticks
    function void count_tick(int s, int w, longint cycle, bit certain);
      if (entry[s][w].timeout == 0) begin
        return;
      end
      entry[s][w].ticks_possible++;
      if (entry[s][w].ticks_possible == entry[s][w].timeout) begin
        entry[s][w].expiry_possible = cycle + EXPIRY_EARLIEST;
      end
      if (certain) begin
        entry[s][w].ticks_certain++;
        if (entry[s][w].ticks_certain == entry[s][w].timeout) begin
          entry[s][w].expiry_certain = cycle + EXPIRY_LATEST;
        end
      end
    endfunction

    function void tick(longint cycle);
      ticks.push_back(cycle);
      while (ticks.size() > 0 && ticks[0] < cycle - 16) begin
        void'(ticks.pop_front());
      end
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < ways; w++) begin
          if (entry[s][w].valid) begin
            count_tick(s, w, cycle, 1'b1);
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- way release
    function void release_way(int s, int w, longint slot);
      entry[s][w].valid = 1'b0;
      entry[s][w].freed = slot;
      entry[s][w].waiting = 1'b0;
      entry[s][w].occupancy_hold = slot + OCCUPANCY_HOLD;
      if (entry[s][w].expiry_possible <= slot + WAKE_DELAY - 1) begin
        entry[s][w].service_hold = slot + SERVICE_HOLD;
      end
    endfunction

    function wake_t with_wake(wake_t wake, int lane, bit [7:0] warp, bit [1:0] reason);
      wake.valid[lane] = 1'b1;
      wake.warp[8*lane +: 8] = warp;
      wake.reason[2*lane +: 2] = reason;
      return wake;
    endfunction

    // ---------------------------------------------------------------- operations on the feed
    function wake_t execute(longint slot, feed_t feed);
      wake_t     wake;
      int        s;
      bit [63:0] word;
      bit        touched;
      bit        full;

      wake = '0;
      s = int'(feed.set);
      case (feed.op)
        FEED_WRITE, FEED_ATOMIC: begin
          for (int w = 0; w < ways; w++) begin
            if (entry[s][w].valid && entry[s][w].tag == feed.tag) begin
              word = word_of(feed.data, entry[s][w].offset, entry[s][w].wide);
              touched = word_touched(feed.mask, entry[s][w].offset, entry[s][w].wide);
              full = word_full(feed.mask, entry[s][w].offset, entry[s][w].wide) && feed.op == FEED_WRITE;
              if (touched && (!full || entry[s][w].value_lost ||
                              predicate(entry[s][w].pred, entry[s][w].wide, word, entry[s][w].value))) begin
                wake = with_wake(wake, w, entry[s][w].warp, REASON_WRITE);
                release_way(s, w, slot);
              end
            end
          end
        end

        FEED_PARK: begin
          wake = park(slot, feed);
        end

        FEED_REMOVE: begin
          for (int w = 0; w < ways; w++) begin
            if (entry[s][w].valid && entry[s][w].warp == feed.data[PF_WARP +: WARP_W]) begin
              wake = with_wake(wake, w, entry[s][w].warp, REASON_REMOVED);
              release_way(s, w, slot);
            end
          end
        end

        FEED_FLUSH: begin
          for (int w = 0; w < ways; w++) begin
            if (entry[s][w].valid) begin
              wake = with_wake(wake, w, entry[s][w].warp, REASON_SPURIOUS);
              release_way(s, w, slot);
            end
          end
        end

        default: begin
        end
      endcase
      return wake;
    endfunction

    function wake_t park(longint slot, feed_t feed);
      int s;
      int way;

      s = int'(feed.set);
      way = -1;
      for (int w = ways - 1; w >= 0; w--) begin
        if (!entry[s][w].valid && entry[s][w].freed + FREE_TO_PARK <= slot) begin
          way = w;
        end
      end
      if (way < 0) begin
        return with_wake('0, 0, feed.data[PF_WARP +: WARP_W], REASON_SPURIOUS);
      end

      for (int w = 0; w < ways; w++) begin
        if (entry[s][w].valid) begin
          entry[s][w].value_lost = 1'b1;
        end
      end

      entry[s][way].valid = 1'b1;
      entry[s][way].value_lost = 1'b0;
      entry[s][way].tag = feed.tag;
      entry[s][way].offset = feed.data[PF_OFFSET +: OFFSET_W];
      entry[s][way].wide = feed.data[PF_WIDTH];
      entry[s][way].pred = feed.data[PF_PRED +: PRED_W];
      entry[s][way].space = feed.data[PF_SPACE];
      entry[s][way].warp = feed.data[PF_WARP +: WARP_W];
      entry[s][way].value = feed.data[PF_VALUE +: VALUE_W];
      entry[s][way].timeout = int'(feed.data[PF_TIMEOUT +: TIMEOUT_W]);
      entry[s][way].ticks_certain = 0;
      entry[s][way].ticks_possible = 0;
      entry[s][way].parked = slot;
      entry[s][way].expiry_possible = NEVER;
      entry[s][way].expiry_certain = NEVER;
      entry[s][way].competing = 1'b0;
      entry[s][way].waiting = 1'b0;

      // Ticks up to this cycle came before the park reached the model.
      foreach (ticks[i]) begin
        if (ticks[i] >= slot + TICK_RACE_FROM && ticks[i] <= slot + TICK_RACE_TO) begin
          count_tick(s, way, ticks[i], 1'b0);
        end else if (ticks[i] > slot + TICK_RACE_TO) begin
          count_tick(s, way, ticks[i], 1'b1);
        end
      end
      return '0;
    endfunction

    // ---------------------------------------------------------------- timeout operations
    // Called for a slot in which the feed was free. The wakes seen five cycles
    // later show which timeout operation, if any, the bank started in it.
    function string free_slot(longint slot, wake_t seen, bit counted);
      string text;
      int    s;
      int    found;
      bit    served;

      text = "";
      s = -1;
      for (int lane = 0; lane < WAKE_LANES; lane++) begin
        if (seen.valid[lane]) begin
          found = -1;
          if (seen.reason[2*lane +: 2] != REASON_TIMEOUT) begin
            text = {text, $sformatf(" lane %0d has reason %0d in a free slot;", lane, seen.reason[2*lane +: 2])};
          end
          for (int t = 0; t < SETS; t++) begin
            if (lane < ways && entry[t][lane].valid && entry[t][lane].warp == seen.warp[8*lane +: 8] &&
                entry[t][lane].expiry_possible <= slot + WAKE_DELAY - 1) begin
              found = t;
            end
          end
          if (found < 0) begin
            text = {text, $sformatf(" lane %0d warp %0d is no expired waiter;", lane, seen.warp[8*lane +: 8])};
          end else if (s >= 0 && found != s) begin
            text = {text, $sformatf(" timeout wakes from sets %0d and %0d;", s, found)};
          end else begin
            s = found;
          end
        end
      end

      served = s >= 0 && text == "";
      if (served) begin
        text = {text, check_order(slot, s)};
        for (int w = 0; w < ways; w++) begin
          if (entry[s][w].valid && entry[s][w].expiry_certain <= slot && !seen.valid[w]) begin
            text = {text, $sformatf(" set %0d way %0d warp %0d expired but not woken;", s, w, entry[s][w].warp)};
          end
        end
        for (int w = 0; w < ways; w++) begin
          if (seen.valid[w]) begin
            if (entry[s][w].expiry_certain != NEVER && slot - entry[s][w].expiry_certain > worst_service) begin
              worst_service = slot - entry[s][w].expiry_certain;
            end
            release_way(s, w, slot);
            entry[s][w].expiry_possible = NEVER;
          end
        end
        set_waiting[s] = 1'b0;
        for (int w = 0; w < ways; w++) begin
          entry[s][w].competing = 1'b0;
        end
      end

      // last served set
      if (served) begin
        foreach (served_last[t]) served_last[t] = 1'b0;
        served_last[s] = 1'b1;
      end else if (text != "") begin
        foreach (served_last[t]) served_last[t] = 1'b1;
      end else begin
        for (int t = 0; t < SETS; t++) begin
          served_last[t] |= may_wait(t, slot);
        end
      end

      if (counted) begin
        for (int t = 0; t < SETS; t++) begin
          for (int w = 0; w < ways; w++) begin
            if (entry[t][w].valid && entry[t][w].waiting) begin
              entry[t][w].allowance--;
              if (entry[t][w].allowance <= 0) begin
                text = {text, $sformatf(" set %0d way %0d warp %0d expired and passed over;", t, w,
                                        entry[t][w].warp)};
                entry[t][w].allowance = SETS;
              end
            end
          end
        end
      end
      return text;
    endfunction

    // ---------------------------------------------------------------- cyclic timeout order
    // A set certainly waits once a waiter's expiry is certain. A set may wait,
    // and may then be served without a visible wake, from the slot in which a
    // waiter may have expired until its free has landed.
    function bit must_wait(int s, longint slot);
      for (int w = 0; w < ways; w++) begin
        if (entry[s][w].valid && entry[s][w].expiry_certain <= slot) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit may_wait(int s, longint slot);
      for (int w = 0; w < ways; w++) begin
        if ((entry[s][w].valid || entry[s][w].freed + FREE_TO_PARK >= slot) &&
            entry[s][w].expiry_possible <= slot) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The bank serves the lowest waiting set above the set it served last,
    // else the lowest waiting set. Set s is in order if, after one of the sets
    // that may have been served last, no set up to s certainly waits.
    function string check_order(longint slot, int s);
      int passed;
      int after;

      passed = -1;
      after = -1;
      for (int p = 0; p < SETS; p++) begin
        if (!served_last[p]) begin
          continue;
        end
        after = p;
        passed = -1;
        for (int step = 1; step < SETS && passed < 0; step++) begin
          if ((p + step) % SETS == s) begin
            break;
          end
          if (must_wait((p + step) % SETS, slot)) begin
            passed = (p + step) % SETS;
          end
        end
        if (passed < 0) begin
          return "";
        end
      end
      if (after < 0) begin
        return "";
      end
      return $sformatf(" set %0d served after set %0d, passing waiting set %0d;", s, after, passed);
    endfunction

    // An idle bank serves one set in every free slot, so an expired waiter is
    // owed a timeout operation within as many free slots as there are sets
    // waiting, plus sets that start to wait later, plus one for a set served
    // without a visible wake. A way makes its set wait from the slot in which
    // it may have expired until it is woken or its free lands. A set starts to
    // wait again when it gains an expired waiter while holding none, or keeps
    // one after a timeout operation.
    function void update_waiting(longint slot);
      int waiting_sets;
      int new_sets;
      bit held;
      bit live;
      bit joined;

      waiting_sets = 0;
      new_sets = 0;
      for (int s = 0; s < SETS; s++) begin
        held = 1'b0;
        joined = 1'b0;
        for (int w = 0; w < ways; w++) begin
          live = entry[s][w].valid || entry[s][w].freed + FREE_TO_PARK >= slot;
          if (entry[s][w].expiry_possible <= slot && live) begin
            held = 1'b1;
            if (!entry[s][w].competing) begin
              entry[s][w].competing = 1'b1;
              joined = 1'b1;
            end
          end
        end
        if (held) begin
          waiting_sets++;
        end
        if (joined && !set_waiting[s]) begin
          new_sets++;
        end
        set_waiting[s] = 1'b0;
        for (int w = 0; w < ways; w++) begin
          set_waiting[s] |= entry[s][w].valid && entry[s][w].expiry_possible <= slot;
        end
      end

      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < ways; w++) begin
          if (entry[s][w].valid && entry[s][w].expiry_certain <= slot) begin
            if (!entry[s][w].waiting) begin
              entry[s][w].waiting = 1'b1;
              entry[s][w].allowance = waiting_sets + 1;
            end else begin
              entry[s][w].allowance += new_sets;
            end
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- output checks
    // Both take the state after slot cycle - 1.
    function string check_occupancy(longint cycle, bit [SETS-1:0] seen);
      string text;
      bit    must;
      bit    may;

      text = "";
      for (int s = 0; s < SETS; s++) begin
        must = 1'b0;
        may = 1'b0;
        for (int w = 0; w < ways; w++) begin
          if (entry[s][w].valid) begin
            must |= entry[s][w].parked + OCCUPANCY_RISE <= cycle;
            may |= entry[s][w].parked + OCCUPANCY_EARLY <= cycle;
          end else if (entry[s][w].freed >= entry[s][w].parked) begin
            must |= entry[s][w].parked + OCCUPANCY_RISE <= cycle &&
                    cycle <= entry[s][w].freed + OCCUPANCY_KEEP;
          end
          may |= entry[s][w].occupancy_hold >= cycle;
        end
        if (must && !seen[s]) begin
          text = {text, $sformatf(" set %0d holds a waiter but shows empty;", s)};
        end
        if (!may && seen[s]) begin
          text = {text, $sformatf(" set %0d is empty but shows occupied;", s)};
        end
      end
      return text;
    endfunction

    function string check_service(longint cycle, bit seen);
      bit must;
      bit may;

      must = 1'b0;
      may = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < ways; w++) begin
          if (entry[s][w].valid) begin
            must |= entry[s][w].expiry_certain <= cycle - 1;
            may |= entry[s][w].expiry_possible <= cycle;
          end
          may |= entry[s][w].service_hold >= cycle;
        end
      end
      if (must && !seen) begin
        return " an expired waiter waits but service_req is low;";
      end
      if (!may && seen) begin
        return " service_req is high with no expired waiter;";
      end
      return "";
    endfunction

  endclass

endpackage
