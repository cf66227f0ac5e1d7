// ============================================================================
// wam_model_pkg.sv: reference model for the top-level testbench
// ============================================================================

package wam_model_pkg;

  import wam_pkg::*;

  // ---------------------------------------------------------------- timing
  localparam int ARM_CYCLES          = 6;
  localparam int SNOOP_WAKE_CYCLES   = 11;
  localparam int L2_WAKE_CYCLES      = 12;
  localparam int WAKE_BOUND          = 13;
  localparam int REQUEST_WAKE_FIRST  = 12;
  localparam int REQUEST_WAKE_LAST   = 16;
  localparam int SNOOP_FEED_CYCLES   = 3;
  localparam int PARK_FEED_LAST      = 8;
  localparam int PARK_BANK_FIRST     = 5;
  localparam int PARK_BANK_LAST      = 10;
  localparam int FREE_PERIOD         = 16;
  localparam int SCHEDULE_LAST       = 2048;
  localparam int EARLY_WRITE_CYCLES  = 32;
  localparam int RESET_GRACE_CYCLES  = 6;
  localparam int HISTORY_CYCLES      = 4096;
  localparam int FLUSH_MARKS_KEPT    = 256;
  localparam longint NEVER           = 64'h3FFF_FFFF_FFFF_FFFF;

  // ---------------------------------------------------------------- sources
  localparam int L2_SOURCE = 4;
  localparam int SET_SLOTS = BANKS * SETS;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_EPOCH       = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERR_WARP    = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL0  = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL1  = 12'h01C;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h020;
  localparam logic [11:0] REG_LOOKUPS     = 12'h030;
  localparam logic [11:0] REG_DROPS       = 12'h034;
  localparam logic [11:0] REG_OVERFLOWS   = 12'h038;

  localparam logic [31:0] ID_VALUE    = 32'h57414D01;
  localparam logic [31:0] EPOCH_RESET = 32'h00000400;

  localparam int BIST_BUSY       = 0;
  localparam int BIST_DONE       = 1;
  localparam int BIST_PASS       = 2;
  localparam int BIST_FAIL_SEEN     = 3;
  localparam int BIST_DRAIN_TIMEOUT = 4;
  localparam int BIST_RUN_CYCLES    = 3000;
  localparam int BIST_DIR_CYCLES    = 2560;
  localparam int BIST_DRAIN_LIMIT   = 1024;

  // A run whose drain ends on the limit: 1,024 cycles of drain and 2,560 of
  // march, with room for the steps around them.
  localparam int BIST_BLOCKED_CYCLES = 4000;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    realtime     taken_time;
  } wam_ahb_result;

  // ---------------------------------------------------------------- words and predicates
  function automatic int word_first_byte(bit width, logic [2:0] offset);
    return width ? int'(offset[2:1]) * 8 : int'(offset) * 4;
  endfunction

  function automatic int word_bytes(bit width);
    return width ? 8 : 4;
  endfunction

  function automatic bit word_touched(logic [31:0] mask, bit width, logic [2:0] offset);
    int first;

    first = word_first_byte(width, offset);
    for (int i = 0; i < word_bytes(width); i++) begin
      if (mask[first + i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit word_covered(logic [31:0] mask, bit width, logic [2:0] offset);
    int first;

    first = word_first_byte(width, offset);
    for (int i = 0; i < word_bytes(width); i++) begin
      if (!mask[first + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] word_value(logic [255:0] data, bit width, logic [2:0] offset);
    int first;
    logic [63:0] value;

    first = word_first_byte(width, offset);
    value = '0;
    for (int i = 0; i < word_bytes(width); i++) begin
      value[8*i +: 8] = data[8*(first + i) +: 8];
    end
    return value;
  endfunction

  function automatic logic [31:0] word_mask(bit width, logic [2:0] offset);
    logic [31:0] mask;

    mask = '0;
    for (int i = 0; i < word_bytes(width); i++) begin
      mask[word_first_byte(width, offset) + i] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [255:0] place_word(logic [255:0] data, bit width, logic [2:0] offset,
                                              logic [63:0] value);
    int first;

    first = word_first_byte(width, offset);
    for (int i = 0; i < word_bytes(width); i++) begin
      data[8*(first + i) +: 8] = value[8*i +: 8];
    end
    return data;
  endfunction

  function automatic bit predicate_true(logic [3:0] pred, bit width, logic [63:0] word, logic [63:0] value);
    logic        [63:0] word_u;
    logic        [63:0] value_u;
    logic signed [63:0] word_s;
    logic signed [63:0] value_s;

    if (width) begin
      word_u  = word;
      value_u = value;
    end else begin
      word_u  = {32'd0, word[31:0]};
      value_u = {32'd0, value[31:0]};
    end
    word_s  = width ? word  : {{32{word[31]}}, word[31:0]};
    value_s = width ? value : {{32{value[31]}}, value[31:0]};
    case (pred)
      PRED_EQ:   return word_u == value_u;
      PRED_NE:   return word_u != value_u;
      PRED_LT_S: return word_s <  value_s;
      PRED_LE_S: return word_s <= value_s;
      PRED_GT_S: return word_s >  value_s;
      PRED_GE_S: return word_s >= value_s;
      PRED_LT_U: return word_u <  value_u;
      PRED_LE_U: return word_u <= value_u;
      PRED_GT_U: return word_u >  value_u;
      PRED_GE_U: return word_u >= value_u;
      default:   return 1'b0;
    endcase
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      0:       return "write";
      1:       return "timeout";
      2:       return "removed";
      default: return "spurious";
    endcase
  endfunction

  // ============================================================================
  // Pseudo-random source
  // ============================================================================

  // Own generator, so a run does not depend on how the simulator seeds $urandom.
  class wam_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;

      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // ============================================================================
  // Requests and events
  // ============================================================================

  class wam_park_request;
    int          sm;
    logic [1:0]  op;
    logic [5:0]  warp;
    bit          space;
    bit          width;
    logic [3:0]  pred;
    logic [46:0] addr;
    logic [63:0] value;
    logic [4:0]  timeout;
    bit          accepted;
    longint      accept_cycle;

    function new(int sm_index, logic [1:0] op_code, logic [5:0] warp_number);
      sm           = sm_index;
      op           = op_code;
      warp         = warp_number;
      space        = 1'b0;
      width        = 1'b0;
      pred         = '0;
      addr         = '0;
      value        = '0;
      timeout      = '0;
      accepted     = 1'b0;
      accept_cycle = -1;
    endfunction
  endclass

  class wam_event;
    longint       cycle;
    int           source;
    bit           atomic;
    logic [43:0]  sector;
    logic [31:0]  mask;
    logic [255:0] data;
    int           bank;
    int           set;
    logic [22:0]  tag;
    longint       feed_cycle;
    bit           contended;

    function new(longint cycle_number, int source_index, bit is_atomic, logic [43:0] sector_address,
                 logic [31:0] byte_mask, logic [255:0] write_data);
      cycle     = cycle_number;
      source    = source_index;
      atomic    = is_atomic;
      sector    = sector_address;
      mask      = byte_mask;
      data      = write_data;
      bank      = int'(sector_address[1:0]);
      set       = int'(sector_address[7:2]);
      contended = 1'b0;
      if (source_index == L2_SOURCE) begin
        tag        = global_tag(sector_address);
        feed_cycle = cycle_number + SNOOP_FEED_CYCLES + 1;
      end else begin
        tag        = shared_tag(2'(source_index), sector_address[17:0]);
        feed_cycle = cycle_number + SNOOP_FEED_CYCLES;
      end
    endfunction

    function int slot();
      return bank * SETS + set;
    endfunction

    function int wake_cycles();
      return source == L2_SOURCE ? L2_WAKE_CYCLES : SNOOP_WAKE_CYCLES;
    endfunction
  endclass

  // ============================================================================
  // Waiter
  // ============================================================================

  class wam_waiter;
    int           warp;
    int           sm;
    bit           space;
    bit           width;
    logic [3:0]   pred;
    logic [46:0]  addr;
    logic [63:0]  value;
    int           timeout;
    logic [43:0]  sector;
    logic [2:0]   offset;
    int           bank;
    int           set;
    logic [22:0]  tag;
    longint       accept_cycle;
    longint       arm_cycle;

    longint       removal_cycle;
    bit           expect_spurious;
    bit           bist_flush;
    bit           lost;

    // Deadlines are kept minus the SM's blocked-cycle count at creation, so
    // that wake-port stalls widen them one cycle each.
    longint       deadline_key;
    string        deadline_cause;
    longint       known_due;
    longint       strict_event_cycle;
    longint       first_event_cycle;
    longint       timeout_first;
    longint       timeout_key;
    longint       schedule_key;
    longint       expire_first;
    longint       expire_last;
    int           rival_sets;

    function new(wam_park_request request, longint cycle_number);
      warp          = request.sm * 64 + int'(request.warp);
      sm            = request.sm;
      space         = request.space;
      width         = request.width;
      pred          = request.pred;
      addr          = request.addr;
      value         = request.value;
      timeout       = int'(request.timeout);
      offset        = request.addr[2:0];
      if (space) begin
        sector = {26'd0, request.addr[20:3]};
        tag    = shared_tag(2'(request.sm), sector[17:0]);
      end else begin
        sector = request.addr[46:3];
        tag    = global_tag(sector);
      end
      bank               = int'(sector[1:0]);
      set                = int'(sector[7:2]);
      accept_cycle       = cycle_number;
      arm_cycle          = cycle_number + ARM_CYCLES;
      removal_cycle      = -1;
      expect_spurious    = 1'b0;
      bist_flush         = 1'b0;
      lost               = 1'b0;
      deadline_key       = NEVER;
      deadline_cause     = "";
      known_due          = NEVER;
      strict_event_cycle = -1;
      first_event_cycle  = -1;
      timeout_first      = NEVER;
      timeout_key        = NEVER;
      schedule_key       = NEVER;
      expire_first       = NEVER;
      expire_last        = NEVER;
      rival_sets         = 0;
    endfunction

    function int slot();
      return bank * SETS + set;
    endfunction

    function bit key_match(wam_event e);
      return e.bank == bank && e.set == set && e.tag == tag;
    endfunction

    function bit exact_match(wam_event e);
      if (e.source == L2_SOURCE) return !space && e.sector == sector;
      return space && e.source == sm && e.sector[17:0] == sector[17:0];
    endfunction

    function bit touched(wam_event e);
      return word_touched(e.mask, width, offset);
    endfunction

    // A full write that makes the predicate true, or an atomic or partial touch
    function bit must_wake(wam_event e);
      if (!touched(e)) return 1'b0;
      if (e.atomic || !word_covered(e.mask, width, offset)) return 1'b1;
      return predicate_true(pred, width, word_value(e.data, width, offset), value);
    endfunction

    function bit armed_for(wam_event e);
      return e.cycle >= arm_cycle - (e.source == L2_SOURCE ? 1 : 0);
    endfunction

    function string describe();
      // Each format string is one literal, the only kind that Verilator accepts.
      return {$sformatf("warp %0d (SM%0d.%0d %s %0d-bit addr 0x%0h pred %0d value 0x%0h timeout %0d, ", warp, sm,
                        warp % 64, choose(space, "shared", "global"), width ? 64 : 32, addr, pred, value, timeout),
              $sformatf("bank %0d set %0d, parked %0d)", bank, set, accept_cycle)};
    endfunction
  endclass

  // ============================================================================
  // Memory words seen by the SMs
  // ============================================================================

  class wam_memory;
    logic [255:0] sectors [bit [63:0]];

    function bit [63:0] key(bit space, int sm, logic [43:0] sector);
      return space ? {1'b1, 17'd0, 2'(sm), 26'd0, sector[17:0]} : {20'd0, sector};
    endfunction

    function void write(bit space, int sm, logic [43:0] sector, logic [31:0] mask, logic [255:0] data);
      bit [63:0]    index;
      logic [255:0] word;

      index = key(space, sm, sector);
      word  = sectors.exists(index) ? sectors[index] : '0;
      for (int i = 0; i < 32; i++) begin
        if (mask[i]) word[8*i +: 8] = data[8*i +: 8];
      end
      sectors[index] = word;
    endfunction

    function logic [63:0] read(wam_waiter waiter);
      bit [63:0] index;

      index = key(waiter.space, waiter.sm, waiter.sector);
      if (!sectors.exists(index)) return '0;
      return word_value(sectors[index], waiter.width, waiter.offset);
    endfunction

    function void clear();
      sectors.delete();
    endfunction
  endclass

  // ============================================================================
  // Scoreboard
  // ============================================================================

  class wam_scoreboard;

    // ---------------------------------------------------------------- settings
    int     ways;
    int     contention_slack;
    int     timeout_slack;

    // ---------------------------------------------------------------- results
    int     failures;
    int     printed;
    longint now;
    int     reason_count [4];
    int     wake_total;
    int     park_total;
    int     removal_total;
    int     worst_latency;
    int     latency_samples;
    int     worst_contended;

    // ---------------------------------------------------------------- warps
    wam_waiter parked          [WARPS];
    int        wakes           [WARPS];
    longint    last_wake_cycle [WARPS];
    int        last_wake_reason[WARPS];
    int        set_warps       [SET_SLOTS][$];
    wam_waiter woken           [SET_SLOTS][$];
    longint    woken_cycle     [SET_SLOTS][$];
    wam_event  history         [SET_SLOTS][$];
    longint    park_cycles     [SET_SLOTS][$];
    int        park_warps      [SET_SLOTS][$];
    longint    flush_marks     [SET_SLOTS][$];

    // ---------------------------------------------------------------- bank feeds
    longint    busy_until      [BANKS];
    longint    busy_run_start  [BANKS];
    longint    request_window  [BANKS];
    longint    disturbed_until [BANKS];
    longint    timeout_cycles  [BANKS][$];
    int        timeout_sets    [BANKS][$];
    wam_event  l2_waiting;

    // ---------------------------------------------------------------- wake ports
    int        credits         [SMS];
    int        credit_history  [SMS][4];
    longint    blocked         [SMS];
    int        last_wake       [SMS];

    // ---------------------------------------------------------------- resets and BIST
    bit        grace_parked    [WARPS];
    longint    grace_until;
    bit        in_reset;
    bit        bist_allowed;
    bit        bist_active;
    longint    bist_request_cycle;
    longint    bist_end_cycle;

    // ---------------------------------------------------------------- faulty record macro
    int        record_fault_bank;
    int        renamed_open;
    int        renamed_total;

    // ---------------------------------------------------------------- registers
    bit        park_err;
    bit        op_err;
    int        err_warp_allowed[$];
    int        epoch;

    wam_memory memory;

    function new(int way_count);
      ways             = way_count;
      contention_slack = 256;
      timeout_slack    = 32;
      failures         = 0;
      printed          = 0;
      now              = 0;
      wake_total       = 0;
      park_total       = 0;
      removal_total    = 0;
      worst_latency    = 0;
      latency_samples  = 0;
      worst_contended  = 0;
      foreach (reason_count[i]) reason_count[i] = 0;
      foreach (blocked[k]) blocked[k] = 0;
      foreach (wakes[w]) begin
        wakes[w]            = 0;
        last_wake_cycle[w]  = -1;
        last_wake_reason[w] = -1;
      end
      record_fault_bank = -1;
      renamed_total     = 0;
      memory = new();
      in_reset = 1'b1;
      clear_core(0);
    endfunction

    // ---------------------------------------------------------------- reporting
    function void fail(string message);
      failures++;
      if (printed < 60) begin
        $display("BENCH FAIL cycle %0d: %s", now, message);
        printed++;
      end
    endfunction

    // ---------------------------------------------------------------- state of the core domain
    function void clear_core(longint cycle_number);
      for (int w = 0; w < WARPS; w++) begin
        grace_parked[w] = parked[w] != null;
        parked[w]       = null;
      end
      for (int s = 0; s < SET_SLOTS; s++) begin
        set_warps[s].delete();
        woken[s].delete();
        woken_cycle[s].delete();
        history[s].delete();
        park_cycles[s].delete();
        park_warps[s].delete();
        flush_marks[s].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        busy_until[b]      = -100;
        busy_run_start[b]  = -100;
        request_window[b]  = -100;
        disturbed_until[b] = -100;
        timeout_cycles[b].delete();
        timeout_sets[b].delete();
      end
      for (int k = 0; k < SMS; k++) begin
        credits[k]   = WAKE_CREDITS;
        last_wake[k] = 63;
        foreach (credit_history[k][i]) credit_history[k][i] = WAKE_CREDITS;
      end
      l2_waiting         = null;
      grace_until        = cycle_number + RESET_GRACE_CYCLES;
      bist_allowed       = 1'b0;
      bist_active        = 1'b0;
      bist_request_cycle = -1;
      bist_end_cycle     = -1;
      renamed_open       = 0;
      park_err           = 1'b0;
      op_err             = 1'b0;
      err_warp_allowed   = '{0};
      epoch              = int'(EPOCH_RESET);
    endfunction

    function void core_reset(longint cycle_number);
      now = cycle_number;
      in_reset = 1'b1;
      clear_core(cycle_number);
      memory.clear();
    endfunction

    function void core_reset_released(longint cycle_number);
      in_reset = 1'b0;
      for (int k = 0; k < SMS; k++) credits[k] = WAKE_CREDITS;
    endfunction

    // ---------------------------------------------------------------- queries
    function bit is_parked(int warp);
      return parked[warp] != null;
    endfunction

    function int parked_count();
      int count;

      count = 0;
      foreach (parked[w]) if (parked[w] != null) count++;
      return count;
    endfunction

    // A null test and a member access joined by && are not short-circuited
    // in Verilator, so the test stands alone.
    function bit is_lost(int warp);
      if (parked[warp] == null) return 1'b0;
      return parked[warp].lost;
    endfunction

    function int lost_count();
      int count;

      count = 0;
      foreach (parked[w]) if (is_lost(w)) count++;
      return count;
    endfunction

    // A warp that is parked for good keeps the router from draining, so every
    // BIST run from then on ends its drain on the limit.
    function bit drain_blocked();
      return lost_count() > 0;
    endfunction

    // Other sets of the bank whose timeout operation may be served ahead of
    // this waiter's: a timed waiter that can expire first, or a set already
    // served by a timeout since this waiter could have expired.
    function int timeout_rivals(wam_waiter waiter);
      bit        counted [SETS];
      int        count;
      wam_waiter other;

      foreach (counted[s]) counted[s] = 1'b0;
      counted[waiter.set] = 1'b1;
      count = 0;
      foreach (parked[w]) begin
        other = parked[w];
        if (other == null || other.bank != waiter.bank || other.timeout == 0 || counted[other.set]) continue;
        if (other.expire_first > waiter.expire_last) continue;
        counted[other.set] = 1'b1;
        count++;
      end
      foreach (timeout_cycles[waiter.bank][i]) begin
        if (timeout_cycles[waiter.bank][i] < waiter.expire_first || counted[timeout_sets[waiter.bank][i]]) continue;
        counted[timeout_sets[waiter.bank][i]] = 1'b1;
        count++;
      end
      return count;
    endfunction

    // ---------------------------------------------------------------- deadlines
    // A firm deadline does not depend on the model's view of contention, so
    // from that cycle on the wake is known to wait at the wake port.
    function void add_deadline(wam_waiter waiter, longint deadline, string cause, longint event_cycle,
                               bit strict, bit firm);
      longint key;

      key = deadline - blocked[waiter.sm];
      if (key < waiter.deadline_key) begin
        waiter.deadline_key   = key;
        waiter.deadline_cause = cause;
      end
      if (firm && deadline < waiter.known_due) waiter.known_due = deadline;
      if (waiter.first_event_cycle < 0 || event_cycle < waiter.first_event_cycle) begin
        waiter.first_event_cycle = event_cycle;
      end
      if (strict && (waiter.strict_event_cycle < 0 || event_cycle < waiter.strict_event_cycle)) begin
        waiter.strict_event_cycle = event_cycle;
      end
    endfunction

    function void set_timeout_window(wam_waiter waiter, longint start_cycle, bit restart);
      longint span;
      longint last;

      if (waiter.timeout == 0) return;
      if (epoch == 0) begin
        waiter.timeout_key  = NEVER;
        waiter.schedule_key = NEVER;
        return;
      end
      span = longint'(waiter.timeout) * longint'(epoch);
      if (!restart) begin
        waiter.timeout_first = start_cycle + PARK_BANK_FIRST + 5 +
                               (waiter.timeout >= 2 ? longint'(waiter.timeout - 2) * longint'(epoch) + 1 : 0);
        waiter.expire_first  = start_cycle + PARK_BANK_FIRST + 1 + span - longint'(epoch);
      end else begin
        if (start_cycle < waiter.timeout_first) waiter.timeout_first = start_cycle;
        if (start_cycle < waiter.expire_first) waiter.expire_first = start_cycle;
      end
      waiter.expire_last = start_cycle + PARK_BANK_LAST + span;

      // The timeout_slack cycles are granted once for the waiter's own set
      // and again, when the deadline is reached, for every rival set.
      last = waiter.expire_last + 8 + 16 + longint'(timeout_slack);
      waiter.timeout_key = last - blocked[waiter.sm];

      // Whatever the rival sets, the timeout operation starts within
      // SCHEDULE_LAST cycles of the expiry, and its wake then needs at most
      // the snoop-to-wake bound.
      waiter.schedule_key = waiter.expire_last + SCHEDULE_LAST + WAKE_BOUND - blocked[waiter.sm];
    endfunction

    function bit surely_held(wam_waiter other, longint park_cycle);
      int slot;

      slot = other.slot();
      if (other.accept_cycle > park_cycle - 16) return 1'b0;
      if (other.removal_cycle >= 0 || other.expect_spurious || other.bist_flush) return 1'b0;
      if (other.deadline_key + blocked[other.sm] <= park_cycle + 24) return 1'b0;
      if (other.timeout != 0 && other.timeout_first <= park_cycle + 24) return 1'b0;
      foreach (flush_marks[slot][i]) begin
        if (flush_marks[slot][i] >= other.accept_cycle - contention_slack) return 1'b0;
      end
      if (bist_allowed || bist_active) return 1'b0;
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------- park port
    function void request_accepted(wam_park_request request, longint cycle_number);
      int        warp;
      int        held;
      int        slot;
      wam_waiter waiter;

      now  = cycle_number;
      warp = request.sm * 64 + int'(request.warp);
      if (request.op == PARK_OP_REMOVE) begin
        removal_total++;
        open_request_window(warp, cycle_number, -1);
        if (parked[warp] != null && !is_lost(warp)) begin
          if (parked[warp].removal_cycle < 0) begin
            parked[warp].removal_cycle = cycle_number;
            add_deadline(parked[warp], cycle_number + REQUEST_WAKE_LAST, "removal", cycle_number, 1'b0, 1'b1);
          end
        end
        return;
      end
      if (request.op != PARK_OP_PARK) begin
        op_err = 1'b1;
        err_warp_allowed.push_back(warp);
        return;
      end
      park_total++;
      if (parked[warp] != null) begin
        park_err         = 1'b1;
        err_warp_allowed = '{warp};
        waiter = new(request, cycle_number);
        record_park(waiter.slot(), warp, cycle_number);
        return;
      end
      waiter = new(request, cycle_number);
      slot   = waiter.slot();
      held   = 0;
      foreach (set_warps[slot][i]) begin
        if (surely_held(parked[set_warps[slot][i]], cycle_number)) held++;
      end
      parked[warp] = waiter;
      set_warps[slot].push_back(warp);
      record_park(slot, warp, cycle_number);
      open_request_window(warp, cycle_number, waiter.bank);
      if (held >= ways) begin
        waiter.expect_spurious = 1'b1;
        add_deadline(waiter, cycle_number + REQUEST_WAKE_LAST, "park on a full set", cycle_number, 1'b0, 1'b1);
      end
      set_timeout_window(waiter, cycle_number, 1'b0);
    endfunction

    function void record_park(int slot, int warp, longint cycle_number);
      park_cycles[slot].push_back(cycle_number);
      park_warps[slot].push_back(warp);
      while (park_cycles[slot].size() > 64) begin
        void'(park_cycles[slot].pop_front());
        void'(park_warps[slot].pop_front());
      end
    endfunction

    // A park or removal takes one feed cycle of its bank somewhere in its
    // window, so an event that reaches the feed in that window is contended.
    function void open_request_window(int warp, longint cycle_number, int bank);
      if (bank < 0) begin
        if (parked[warp] == null) return;
        bank = parked[warp].bank;
      end
      if (cycle_number + PARK_FEED_LAST > request_window[bank]) begin
        request_window[bank] = cycle_number + PARK_FEED_LAST;
      end
    endfunction

    // ---------------------------------------------------------------- writes
    // Events are handled in feed order, so an L2 event waits one cycle to join
    // the SM events that reach the feed with it.
    function void cycle_events(longint cycle_number, wam_event snoops[$], wam_event l2_event);
      wam_event batch[$];
      int       arrivals [BANKS];

      now   = cycle_number;
      batch = snoops;
      if (l2_waiting != null) batch.push_back(l2_waiting);
      l2_waiting = l2_event;
      foreach (arrivals[b]) arrivals[b] = 0;
      foreach (batch[i]) arrivals[batch[i].bank]++;
      foreach (batch[i]) begin
        schedule_feed(batch[i], arrivals[batch[i].bank] > 1);
      end
      foreach (batch[i]) apply_event(batch[i]);
    endfunction

    // A feed cycle kept for timeout work may fall anywhere in a run of
    // lookups while a waiter of the bank may have expired. One kept cycle
    // delays a lookup by one cycle, which the wake bound allows, so only a
    // lookup that follows another one is contended.
    function bit timeout_work(int bank, longint cycle_number);
      foreach (parked[w]) begin
        if (parked[w] == null) continue;
        if (parked[w].bank == bank && parked[w].timeout != 0 && parked[w].expire_first <= cycle_number) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void schedule_feed(wam_event e, bit shared_cycle);
      int     b;
      longint f;
      longint start;
      bit     contended;

      b = e.bank;
      f = e.feed_cycle;
      contended = shared_cycle;
      if (f <= request_window[b]) contended = 1'b1;
      if (f <= disturbed_until[b]) contended = 1'b1;
      if (busy_until[b] >= f) contended = 1'b1;
      if (busy_until[b] == f - 1 && f - busy_run_start[b] >= FREE_PERIOD - 1) contended = 1'b1;
      if (busy_until[b] == f - 1 && timeout_work(b, f)) contended = 1'b1;
      if (bist_allowed || bist_active) contended = 1'b1;
      start = busy_until[b] >= f ? busy_until[b] + 1 : f;
      if (busy_until[b] < start - 1) busy_run_start[b] = start;
      busy_until[b] = start;
      // Marks are kept one per cycle, so that a set written by all sources
      // in every cycle still shows the marks that its flush followed.
      if (contended) begin
        if (f + contention_slack > disturbed_until[b]) disturbed_until[b] = f + contention_slack;
        if (flush_marks[e.slot()].size() == 0 || flush_marks[e.slot()][$] != e.cycle) begin
          flush_marks[e.slot()].push_back(e.cycle);
        end
        while (flush_marks[e.slot()].size() > FLUSH_MARKS_KEPT) void'(flush_marks[e.slot()].pop_front());
      end
      e.contended = contended;
    endfunction

    function void apply_event(wam_event e);
      int        slot;
      wam_waiter waiter;

      slot = e.slot();
      memory.write(e.source != L2_SOURCE, e.source, e.sector, e.mask, e.data);
      history[slot].push_back(e);
      while (history[slot].size() > 0 && history[slot][0].cycle < e.cycle - HISTORY_CYCLES) begin
        void'(history[slot].pop_front());
      end
      if (in_reset || bist_allowed || bist_active) return;
      foreach (set_warps[slot][i]) begin
        waiter = parked[set_warps[slot][i]];
        if (!waiter.key_match(e) || !waiter.exact_match(e)) continue;
        if (!waiter.armed_for(e) || !waiter.must_wake(e)) continue;
        add_deadline(waiter, e.cycle + WAKE_BOUND + (e.contended ? contention_slack : 0),
                     $sformatf("%s write in cycle %0d from %s%s", choose(e.atomic, "atomic", "full or partial"),
                               e.cycle, choose(e.source == L2_SOURCE, "l2_in", $sformatf("SM%0d", e.source)),
                               choose(e.contended, " under contention", "")),
                     e.cycle, !e.contended, !e.contended);
      end
    endfunction

    // ---------------------------------------------------------------- reasons
    function bit value_lost(wam_waiter waiter, longint wake_cycle);
      int slot;

      slot = waiter.slot();
      foreach (park_cycles[slot][i]) begin
        if (park_cycles[slot][i] == waiter.accept_cycle && park_warps[slot][i] == waiter.warp) continue;
        if (park_cycles[slot][i] > waiter.accept_cycle - 4 && park_cycles[slot][i] < wake_cycle) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit write_justified(wam_waiter waiter, longint wake_cycle);
      wam_event e;
      bit       lost;
      int       slot;

      slot = waiter.slot();
      lost = value_lost(waiter, wake_cycle);
      foreach (history[slot][i]) begin
        e = history[slot][i];
        if (e.cycle < waiter.accept_cycle - EARLY_WRITE_CYCLES) continue;
        if (e.cycle > wake_cycle - e.wake_cycles()) continue;
        if (!waiter.key_match(e) || !waiter.touched(e)) continue;
        if (lost || waiter.must_wake(e)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int maybe_held(wam_waiter waiter);
      int slot;
      int count;

      slot  = waiter.slot();
      count = 0;
      foreach (set_warps[slot][i]) begin
        if (set_warps[slot][i] == waiter.warp) continue;
        if (parked[set_warps[slot][i]].accept_cycle < waiter.accept_cycle + 4) count++;
      end
      foreach (woken[slot][i]) begin
        if (woken[slot][i].accept_cycle < waiter.accept_cycle + 4 &&
            woken_cycle[slot][i] >= waiter.accept_cycle + PARK_BANK_FIRST) count++;
      end
      return count;
    endfunction

    function bit spurious_justified(wam_waiter waiter, longint wake_cycle);
      int slot;

      slot = waiter.slot();
      if (maybe_held(waiter) >= ways) return 1'b1;
      foreach (flush_marks[slot][i]) begin
        if (flush_marks[slot][i] >= waiter.accept_cycle - contention_slack &&
            flush_marks[slot][i] <= wake_cycle - 8) begin
          return 1'b1;
        end
      end
      if (bist_request_cycle >= 0 && bist_request_cycle <= wake_cycle &&
          (bist_end_cycle < 0 || waiter.accept_cycle <= bist_end_cycle)) return 1'b1;
      return 1'b0;
    endfunction

    // ---------------------------------------------------------------- wake port
    function void wake_port_cycle(int sm, logic [3:0] valid, logic [23:0] warps, logic [7:0] reasons,
                                  logic [3:0] returned, longint cycle_number);
      int        count;
      int        returns;
      bit        stalled;
      int        warp;
      int        step;
      int        last_step;
      bit        sent [64];
      wam_waiter waiter;

      now     = cycle_number;
      count   = $countones(valid);
      returns = $countones(returned);
      if (!(valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("SM%0d wake lanes %b do not fill from lane 0", sm, valid));
      end
      if (count > credits[sm]) begin
        fail($sformatf("SM%0d sent %0d wakes with %0d credits", sm, count, credits[sm]));
      end

      // cyclic warp order after the last warp sent
      foreach (sent[w]) sent[w] = 1'b0;
      last_step = -1;
      for (int lane = 0; lane < WAKE_LANES; lane++) begin
        if (!valid[lane]) continue;
        warp = int'(warps[6*lane +: 6]);
        step = (warp - last_wake[sm] + 63) % 64;
        if (step <= last_step) begin
          fail($sformatf("SM%0d wake lanes out of cyclic warp order after warp %0d: lane %0d warp %0d after lane %0d warp %0d",
                         sm, last_wake[sm], lane, warp, lane - 1, warps[6*(lane-1) +: 6]));
        end
        last_step = step;
        sent[warp] = 1'b1;
      end

      // A wake past its firm deadline waits at the port, so no lane may pass it.
      if (count > 0) begin
        for (int w = 0; w < 64; w++) begin
          waiter = parked[sm * 64 + w];
          if (waiter == null || sent[w]) continue;
          if (waiter.lost || waiter.bist_flush || waiter.known_due > cycle_number) continue;
          if ((w - last_wake[sm] + 63) % 64 < last_step) begin
            fail($sformatf("SM%0d sends warp %0d after warp %0d, passing %s, which waits from cycle %0d at the latest",
                           sm, warps[6*(count-1) +: 6], last_wake[sm], waiter.describe(), waiter.known_due));
            waiter.known_due = NEVER;
          end
        end
        last_wake[sm] = int'(warps[6*(count-1) +: 6]);
      end

      // A returned credit may take a few cycles to reach the port, so a cycle
      // counts as blocked while any of the last four credit counts was used up.
      for (int i = 3; i > 0; i--) credit_history[sm][i] = credit_history[sm][i-1];
      credit_history[sm][0] = credits[sm];
      stalled = count == WAKE_LANES;
      foreach (credit_history[sm][i]) if (count >= credit_history[sm][i]) stalled = 1'b1;
      if (stalled) blocked[sm]++;
      credits[sm] = credits[sm] - count + returns;
      if (credits[sm] < 0) credits[sm] = 0;
      if (credits[sm] > WAKE_CREDITS) credits[sm] = WAKE_CREDITS;
      for (int lane = 0; lane < WAKE_LANES; lane++) begin
        if (valid[lane]) wake_seen(sm * 64 + int'(warps[6*lane +: 6]), int'(reasons[2*lane +: 2]), cycle_number);
      end
    endfunction

    function void wake_seen(int warp, int reason, longint cycle_number);
      wam_waiter waiter;
      int        slot;

      now    = cycle_number;
      waiter = parked[warp];
      if (waiter == null) begin
        if (grace_parked[warp] && cycle_number <= grace_until) begin
          grace_parked[warp] = 1'b0;
          return;
        end
        if (renamed_wake(reason)) return;
        fail($sformatf("wake (%s) of warp %0d, which is not parked", reason_name(reason), warp));
        return;
      end
      if (waiter.lost) begin
        fail($sformatf("wake (%s) of %s, whose BIST flush wake was lost", reason_name(reason), waiter.describe()));
        return;
      end
      wake_total++;
      reason_count[reason]++;
      if (cycle_number < waiter.accept_cycle + REQUEST_WAKE_FIRST) begin
        fail($sformatf("wake (%s) %0d cycles after the park of %s, earlier than %0d", reason_name(reason),
                       cycle_number - waiter.accept_cycle, waiter.describe(), REQUEST_WAKE_FIRST));
      end
      case (reason)
        REASON_WRITE: begin
          if (!write_justified(waiter, cycle_number)) begin
            fail($sformatf("write wake of %s with no write that allows it", waiter.describe()));
          end
        end
        REASON_TIMEOUT: begin
          if (waiter.timeout == 0) begin
            fail($sformatf("timeout wake of %s, which has no timeout", waiter.describe()));
          end else if (cycle_number < waiter.timeout_first) begin
            fail($sformatf("timeout wake of %s at %0d, before the window opens at %0d (epoch %0d)",
                           waiter.describe(), cycle_number, waiter.timeout_first, epoch));
          end
        end
        REASON_REMOVED: begin
          if (waiter.removal_cycle < 0) begin
            fail($sformatf("removed wake of %s without a removal", waiter.describe()));
          end else if (cycle_number < waiter.removal_cycle + REQUEST_WAKE_FIRST) begin
            fail($sformatf("removed wake of %s %0d cycles after the removal, earlier than %0d",
                           waiter.describe(), cycle_number - waiter.removal_cycle, REQUEST_WAKE_FIRST));
          end
        end
        default: begin
          if (!spurious_justified(waiter, cycle_number)) begin
            fail($sformatf("spurious wake of %s with no full set, flush or BIST to allow it (%0d held)",
                           waiter.describe(), maybe_held(waiter)));
          end
        end
      endcase
      if (waiter.expect_spurious && reason != REASON_SPURIOUS) begin
        fail($sformatf("park of %s on a full set woken with reason %s", waiter.describe(), reason_name(reason)));
      end
      if (waiter.first_event_cycle >= 0 && cycle_number - waiter.first_event_cycle > worst_contended) begin
        worst_contended = int'(cycle_number - waiter.first_event_cycle);
      end
      if (waiter.strict_event_cycle >= 0) begin
        latency_samples++;
        if (cycle_number - waiter.strict_event_cycle > worst_latency) begin
          worst_latency = int'(cycle_number - waiter.strict_event_cycle);
        end
      end
      slot = waiter.slot();
      foreach (set_warps[slot][i]) begin
        if (set_warps[slot][i] == warp) begin
          set_warps[slot].delete(i);
          break;
        end
      end
      woken[slot].push_back(waiter);
      woken_cycle[slot].push_back(cycle_number);
      while (woken_cycle[slot].size() > 0 && woken_cycle[slot][0] < cycle_number - 64) begin
        void'(woken[slot].pop_front());
        void'(woken_cycle[slot].pop_front());
      end
      if (reason == REASON_TIMEOUT) begin
        timeout_cycles[waiter.bank].push_back(cycle_number);
        timeout_sets[waiter.bank].push_back(waiter.set);
        while (timeout_cycles[waiter.bank][0] < cycle_number - HISTORY_CYCLES) begin
          void'(timeout_cycles[waiter.bank].pop_front());
          void'(timeout_sets[waiter.bank].pop_front());
        end
      end
      parked[warp]           = null;
      wakes[warp]++;
      last_wake_cycle[warp]  = cycle_number;
      last_wake_reason[warp] = reason;
    endfunction

    // ---------------------------------------------------------------- every cycle
    function void check_deadlines(longint cycle_number);
      wam_waiter waiter;
      int        rivals;
      longint    due;

      now = cycle_number;
      foreach (parked[w]) begin
        waiter = parked[w];
        if (waiter == null) continue;
        if (waiter.deadline_key + blocked[waiter.sm] < cycle_number) begin
          fail($sformatf("missed wake of %s: %s, due by cycle %0d", waiter.describe(), waiter.deadline_cause,
                         waiter.deadline_key + blocked[waiter.sm]));
          waiter.deadline_key = NEVER;
        end
        due = waiter.timeout_key + blocked[waiter.sm] + longint'(timeout_slack) * longint'(waiter.rival_sets);
        if (due < cycle_number) begin
          rivals = timeout_rivals(waiter);
          if (rivals > waiter.rival_sets) waiter.rival_sets = rivals;
          due = waiter.timeout_key + blocked[waiter.sm] + longint'(timeout_slack) * longint'(waiter.rival_sets);
          if (due < cycle_number) begin
            fail($sformatf("no timeout wake of %s by cycle %0d (epoch %0d, %0d rival sets)", waiter.describe(), due,
                           epoch, waiter.rival_sets));
            waiter.timeout_key  = NEVER;
            waiter.schedule_key = NEVER;
          end
        end
        if (waiter.schedule_key + blocked[waiter.sm] < cycle_number) begin
          fail($sformatf("no timeout wake of %s by cycle %0d, %0d cycles after its latest expiry (epoch %0d)",
                         waiter.describe(), waiter.schedule_key + blocked[waiter.sm], SCHEDULE_LAST + WAKE_BOUND,
                         epoch));
          waiter.timeout_key  = NEVER;
          waiter.schedule_key = NEVER;
        end
      end
    endfunction

    // ---------------------------------------------------------------- registers
    function void epoch_written(logic [31:0] value, longint cycle_number);
      epoch = int'(value[15:0]);
      foreach (parked[w]) begin
        if (parked[w] != null && !is_lost(w)) set_timeout_window(parked[w], cycle_number, 1'b1);
      end
    endfunction

    function void status_written(logic [31:0] value);
      if (value[0]) park_err = 1'b0;
      if (value[1]) op_err = 1'b0;
    endfunction

    function logic [31:0] status_expected();
      return {30'd0, op_err, park_err};
    endfunction

    function bit err_warp_ok(logic [31:0] value);
      if (value[31:8] != 0) return 1'b0;
      foreach (err_warp_allowed[i]) if (int'(value[7:0]) == err_warp_allowed[i]) return 1'b1;
      return 1'b0;
    endfunction

    // ---------------------------------------------------------------- BIST
    function void bist_requested(longint cycle_number);
      bist_allowed       = 1'b1;
      bist_request_cycle = cycle_number;
      bist_end_cycle     = -1;
    endfunction

    function void bist_started(longint cycle_number);
      now         = cycle_number;
      bist_active = 1'b1;
      foreach (parked[w]) begin
        if (parked[w] != null && !is_lost(w)) parked[w].bist_flush = 1'b1;
      end
    endfunction

    function void bist_ended(longint cycle_number);
      now = cycle_number;
      foreach (parked[w]) begin
        if (parked[w] == null) continue;
        if (parked[w].bist_flush && parked[w].bank == record_fault_bank && renamed_open > 0) begin
          renamed_open--;
          lose_waiter(parked[w]);
        end else if (parked[w].bist_flush) begin
          fail($sformatf("%s still parked when BIST ended", parked[w].describe()));
          parked[w].bist_flush = 1'b0;
        end
      end
      if (renamed_open > 0) begin
        fail($sformatf("%0d BIST flush wakes of warps that were not parked, and no warp of bank %0d left parked",
                       renamed_open, record_fault_bank));
        renamed_open = 0;
      end
      bist_active  = 1'b0;
      bist_allowed = 1'b0;
      bist_end_cycle = cycle_number;
      for (int s = 0; s < SET_SLOTS; s++) begin
        park_cycles[s].delete();
        park_warps[s].delete();
        flush_marks[s].delete();
      end
      for (int b = 0; b < BANKS; b++) disturbed_until[b] = -100;
    endfunction

    // ---------------------------------------------------------------- faulty record macro
    // A stuck bit in a record macro of this bank can give a BIST flush wake
    // the wrong warp number. Such a wake names a warp that is not parked, and
    // one flushed warp of the bank is then left parked until a core reset.
    // Only the count is matched, because the wake port does not tell which
    // bank sent a wake, and which warp is lost is settled when BIST ends.
    function void plant_record_fault(int bank);
      record_fault_bank = bank;
    endfunction

    function bit renamed_wake(int reason);
      int held;

      if (record_fault_bank < 0 || !(bist_allowed || bist_active) || reason != REASON_SPURIOUS) return 1'b0;
      held = 0;
      foreach (parked[w]) begin
        if (parked[w] == null || is_lost(w)) continue;
        if (parked[w].bank == record_fault_bank) held++;
      end
      if (renamed_open >= held) return 1'b0;
      renamed_open++;
      renamed_total++;
      return 1'b1;
    endfunction

    function void lose_waiter(wam_waiter waiter);
      int slot;

      slot = waiter.slot();
      foreach (set_warps[slot][i]) begin
        if (set_warps[slot][i] == waiter.warp) begin
          set_warps[slot].delete(i);
          break;
        end
      end
      waiter.lost         = 1'b1;
      waiter.bist_flush   = 1'b0;
      waiter.deadline_key = NEVER;
      waiter.timeout_key  = NEVER;
      waiter.schedule_key = NEVER;
    endfunction

  endclass

endpackage
