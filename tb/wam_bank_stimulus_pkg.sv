// ============================================================================
// wam_bank_stimulus_pkg.sv: feed words and random traffic for the bank
// ============================================================================

package wam_bank_stimulus_pkg;

  import wam_pkg::*;
  import wam_bank_model_pkg::*;

  // ================================================================ feed words
  class feed_word;

    static function logic [DATA_W-1:0] random_data();
      logic [DATA_W-1:0] data;
      for (int i = 0; i < DATA_W / 32; i++) begin
        data[32*i +: 32] = $urandom;
      end
      return data;
    endfunction

    static function logic [MASK_W-1:0] word_mask(int offset, bit wide);
      logic [MASK_W-1:0] mask;
      mask = '0;
      if (wide) begin
        mask[8*(offset / 2) +: 8] = 8'hff;
      end else begin
        mask[4*offset +: 4] = 4'hf;
      end
      return mask;
    endfunction

    static function logic [DATA_W-1:0] place_word(logic [DATA_W-1:0] data, int offset, bit wide,
                                                  logic [63:0] value);
      if (wide) begin
        data[64*(offset / 2) +: 64] = value;
      end else begin
        data[32*offset +: 32] = value[31:0];
      end
      return data;
    endfunction

    // Fields that the operation does not use carry random values.
    static function feed_t park(int set, logic [PTAG_W-1:0] tag, int warp, logic [3:0] pred, bit wide,
                                int offset, logic [63:0] value, int timeout);
      feed_t feed;
      feed.valid = 1'b1;
      feed.op = FEED_PARK;
      feed.set = SET_W'(set);
      feed.tag = tag;
      feed.mask = $urandom;
      feed.data = random_data();
      feed.data[PF_VALUE +: VALUE_W] = value;
      feed.data[PF_WARP +: WARP_W] = WARP_W'(warp);
      feed.data[PF_PRED +: PRED_W] = pred;
      feed.data[PF_WIDTH] = wide;
      feed.data[PF_OFFSET +: OFFSET_W] = OFFSET_W'(offset);
      feed.data[PF_TIMEOUT +: TIMEOUT_W] = TIMEOUT_W'(timeout);
      return feed;
    endfunction

    static function feed_t write(int set, logic [PTAG_W-1:0] tag, logic [MASK_W-1:0] mask,
                                 logic [DATA_W-1:0] data, bit atomic);
      feed_t feed;
      feed.valid = 1'b1;
      feed.op = atomic ? FEED_ATOMIC : FEED_WRITE;
      feed.set = SET_W'(set);
      feed.tag = tag;
      feed.mask = mask;
      feed.data = data;
      return feed;
    endfunction

    static function feed_t store(int set, logic [PTAG_W-1:0] tag, int offset, bit wide, logic [63:0] value);
      return write(set, tag, word_mask(offset, wide), place_word(random_data(), offset, wide, value), 1'b0);
    endfunction

    static function feed_t remove(int set, int warp);
      feed_t feed;
      feed.valid = 1'b1;
      feed.op = FEED_REMOVE;
      feed.set = SET_W'(set);
      feed.tag = PTAG_W'($urandom);
      feed.mask = $urandom;
      feed.data = random_data();
      feed.data[PF_WARP +: WARP_W] = WARP_W'(warp);
      return feed;
    endfunction

    static function feed_t flush(int set);
      feed_t feed;
      feed.valid = 1'b1;
      feed.op = FEED_FLUSH;
      feed.set = SET_W'(set);
      feed.tag = PTAG_W'($urandom);
      feed.mask = $urandom;
      feed.data = random_data();
      return feed;
    endfunction

    static function feed_t idle();
      return '0;
    endfunction

  endclass

  // ================================================================ random traffic
  class bank_traffic;

    wam_bank_model model;
    int            ways;
    int            set_pool [$];
    bit            busy [WARPS];
    int            park_set [WARPS];

    function new(wam_bank_model bank_model, int bank_ways);
      model = bank_model;
      ways = bank_ways;
      forget();
    endfunction

    function void choose_sets(int count);
      int  s;
      bit  taken;
      set_pool.delete();
      while (set_pool.size() < count) begin
        s = $urandom_range(SETS - 1);
        taken = 1'b0;
        foreach (set_pool[i]) begin
          taken |= set_pool[i] == s;
        end
        if (!taken) begin
          set_pool.push_back(s);
        end
      end
    endfunction

    // ---------------------------------------------------------------- warp bookkeeping
    function void forget();
      for (int i = 0; i < WARPS; i++) begin
        busy[i] = 1'b0;
        park_set[i] = 0;
      end
    endfunction

    function void parked(int warp, int set);
      busy[warp] = 1'b1;
      park_set[warp] = set;
    endfunction

    function void woken(int warp);
      busy[warp] = 1'b0;
    endfunction

    function int free_warp();
      int warp;
      warp = $urandom_range(WARPS - 1);
      for (int i = 0; i < WARPS && busy[warp]; i++) begin
        warp = (warp + 1) % WARPS;
      end
      return busy[warp] ? -1 : warp;
    endfunction

    function int busy_warp();
      int warp;
      warp = $urandom_range(WARPS - 1);
      for (int i = 0; i < WARPS && !busy[warp]; i++) begin
        warp = (warp + 1) % WARPS;
      end
      return busy[warp] ? warp : -1;
    endfunction

    // ---------------------------------------------------------------- values
    function logic [63:0] edge_value();
      case ($urandom_range(7))
        0:       return 64'h0;
        1:       return 64'h7fff_ffff;
        2:       return 64'h8000_0000;
        3:       return 64'hffff_ffff_ffff_ffff;
        4:       return 64'h8000_0000_0000_0000;
        5:       return 64'($urandom_range(3));
        default: return {$urandom, $urandom};
      endcase
    endfunction

    function logic [63:0] near_value(logic [63:0] value);
      case ($urandom_range(5))
        0:       return value - 1;
        1:       return value + 1;
        2:       return {$urandom, $urandom};
        default: return value;
      endcase
    endfunction

    function logic [PTAG_W-1:0] pool_tag(int s);
      return {20'd0, 3'($urandom)} ^ PTAG_W'(s * 23'h1357);
    endfunction

    // ---------------------------------------------------------------- one operation
    // Writes aim at waiters the model holds, so most of them hit.
    function feed_t next_op();
      int                s;
      int                warp;
      int                choice;
      logic [MASK_W-1:0] mask;
      way_t              target;

      s = set_pool[$urandom_range(set_pool.size() - 1)];
      choice = $urandom_range(99);

      if (choice < 30) begin
        warp = free_warp();
        if (warp < 0) begin
          return feed_word::idle();
        end
        return feed_word::park(s, pool_tag(s), warp,
                               $urandom_range(9) == 0 ? 4'(10 + $urandom_range(5)) : 4'($urandom_range(9)),
                               1'($urandom), $urandom_range(7), edge_value(),
                               $urandom_range(3) == 0 ? $urandom_range(1, 3) : ($urandom_range(40) == 0 ? 31 : 0));
      end

      if (choice < 78) begin
        target = model.entry[s][$urandom_range(ways - 1)];
        if (!target.valid || $urandom_range(4) == 0) begin
          target.tag = pool_tag(s);
          target.offset = 3'($urandom);
          target.wide = 1'($urandom);
          target.value = edge_value();
        end
        case ($urandom_range(4))
          0:       mask = '1;
          1:       mask = feed_word::word_mask(target.offset, target.wide);
          2:       mask = feed_word::word_mask(target.offset, target.wide) & $urandom;
          3:       mask = feed_word::word_mask(target.offset, target.wide) | $urandom;
          default: mask = $urandom;
        endcase
        return feed_word::write(s, target.tag, mask,
                                feed_word::place_word(feed_word::random_data(), target.offset, target.wide,
                                                      near_value(target.value)),
                                $urandom_range(4) == 0);
      end

      if (choice < 92) begin
        warp = busy_warp();
        if (warp >= 0 && $urandom_range(3) != 0) begin
          return feed_word::remove($urandom_range(7) != 0 ? park_set[warp] : s, warp);
        end
        return feed_word::remove(s, $urandom_range(WARPS - 1));
      end

      if (choice < 95) begin
        return feed_word::flush(s);
      end
      return feed_word::idle();
    endfunction

  endclass

endpackage
