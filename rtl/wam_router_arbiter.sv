// ============================================================================
// wam_router_arbiter.sv: bank feed arbitration, flush vector and feed register
// ============================================================================

module wam_router_arbiter
  import wam_pkg::*;
#(
  parameter int SOURCES  = 5,
  parameter int FIELDS_W = PF_TIMEOUT + TIMEOUT_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [SOURCES-1:0]              queue_valid,
  input  logic [SOURCES-1:0]              queue_atomic,
  input  logic [SOURCES-1:0][SET_W-1:0]   queue_set,
  input  logic [SOURCES-1:0][PTAG_W-1:0]  queue_tag,
  input  logic [SOURCES-1:0][MASK_W-1:0]  queue_mask,
  input  logic [SOURCES-1:0][DATA_W-1:0]  queue_data,
  output logic [SOURCES-1:0]              queue_grant,

  input  logic                            op_valid,
  input  logic                            op_remove,
  input  logic [SET_W-1:0]                op_set,
  input  logic [PTAG_W-1:0]               op_tag,
  input  logic [FIELDS_W-1:0]             op_fields,
  input  logic [SET_W-1:0]                directory_set,

  input  logic [SETS-1:0]                 overflow_sets,
  input  logic                            flush_all,
  input  logic                            flush_parks,
  input  logic                            clear,
  input  logic                            service_req,
  output logic                            flush_pending,
  output logic                            kept,

  output logic                            feed_valid,
  output logic [FEED_OP_W-1:0]            feed_op,
  output logic [SET_W-1:0]                feed_set,
  output logic [PTAG_W-1:0]               feed_tag,
  output logic [MASK_W-1:0]               feed_mask,
  output logic [DATA_W-1:0]               feed_data,
  output logic                            lookup
);

  localparam logic [3:0] STARVE_LIMIT = 4'd15;
  localparam logic [3:0] KEEP_AT      = 4'd8;
  localparam logic [2:0] WAIT_LIMIT   = 3'd4;
  localparam logic [2:0] PHASE_LAST   = 3'd4;

  logic [SOURCES-1:0] rotate_q;
  logic [SOURCES-1:0] rotate_next;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] pick;
  logic [3:0]         starve_q;
  logic [2:0]         wait_q;
  logic [2:0]         phase_q;
  logic               prefer_free_q;
  logic [2:0]         kept_q;
  logic [2:0]         kept_lookup_q;
  logic               service_due;
  logic               lookup_due;
  logic               keep_next;
  logic [SETS-1:0]    flush_q;
  logic [SETS-1:0]    flush_mark;
  logic [SETS-1:0]    flush_taken;
  logic [SET_W-1:0]   flush_pointer_q;
  logic [7:0]         group_any;
  logic [7:0][2:0]    group_lowest;
  logic [2:0]         lowest_group;
  logic [SET_W-1:0]   flush_set;

  logic               block_lookups;
  logic               flush_first;
  logic               take_lookup;
  logic               take_flush;
  logic               take_free;
  logic               take_park;
  logic               take_remove;
  logic               feed_load;
  logic               feed_clk;

  logic               picked_atomic;
  logic [SET_W-1:0]   picked_set;
  logic [PTAG_W-1:0]  picked_tag;
  logic [MASK_W-1:0]  picked_mask;
  logic [DATA_W-1:0]  picked_data;
  logic [FEED_OP_W-1:0] op_next;
  logic [SET_W-1:0]   set_next;
  logic [PTAG_W-1:0]  tag_next;
  logic [MASK_W-1:0]  mask_next;
  logic [DATA_W-1:0]  data_next;

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    lowest_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_index = 3'(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------- next flush set
  // The pointer steps one set with every flush and its set goes first when
  // marked, else the lowest marked set. A marked set is therefore flushed
  // within 64 flushes however often lower sets are marked again.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = |flush_q[8*g +: 8];
      group_lowest[g] = lowest_index(flush_q[8*g +: 8]);
    end
  end

  assign lowest_group  = lowest_index(group_any);
  assign flush_set     = flush_q[flush_pointer_q] ? flush_pointer_q : {lowest_group, group_lowest[lowest_group]};
  assign flush_pending = |flush_q;

  // ---------------------------------------------------------------- round robin over sources
  assign upper = queue_valid & rotate_q;

  always_comb begin
    logic [SOURCES-1:0] candidates;
    candidates = (|upper) ? upper : queue_valid;
    pick = candidates & (~candidates + SOURCES'(1));
  end

  always_comb begin
    rotate_next = '0;
    for (int i = 1; i < SOURCES; i++) begin
      rotate_next[i] = rotate_next[i-1] | pick[i-1];
    end
  end

  // ---------------------------------------------------------------- slot decision
  // A slot is kept for the bank four cycles ahead, for timeout and flush
  // work once 8 cycles have passed without a flush or empty feed slot, or for
  // queued events once 4 cycles have passed without a lookup. Service work goes
  // first when both are due. The park controller learns of it three cycles
  // ahead and holds back parks and removals for this bank.
  //
  // Slots are decided only in the last cycle of a five-cycle phase that every
  // bank counts alike from reset. At most one park or removal choice is then
  // put off in any five cycles, which keeps the choice bound and the arming
  // cycle. The phase wait and the 8 cycles still give a service slot within
  // 16 cycles of the last one.
  //
  // When a service slot comes, lookups are held back only if the bank still
  // has timeout or flush work, so a slot kept for work that has since gone is
  // not left idle. Bit 0 is the slot decided three cycles before, and a slot
  // kept for lookups never holds them back.
  assign service_due   = (service_req | flush_pending) & (starve_q >= KEEP_AT);
  assign lookup_due    = (|queue_valid) & (wait_q >= WAIT_LIMIT);
  assign keep_next     = (phase_q == PHASE_LAST) & (service_due | lookup_due);
  assign kept          = kept_q[2];
  assign block_lookups = kept_q[0] & ~kept_lookup_q[0] & (service_req | flush_pending);

  // While BIST holds parks, flushes go ahead of lookups, so the banks drain in
  // bounded time under any snoop load. Events that meet a full queue meanwhile
  // mark no set, because every set with a waiter is still marked for flush.
  assign flush_first = flush_parks & flush_pending;

  assign take_park   = op_valid & ~op_remove;
  assign take_remove = op_valid & op_remove;
  assign take_lookup = ~op_valid & ~block_lookups & ~flush_first & (|queue_valid);
  assign take_flush  = ~op_valid & ~take_lookup & flush_pending & ~(service_req & prefer_free_q);
  assign take_free   = ~op_valid & ~take_lookup & ~take_flush;
  assign feed_load   = op_valid | take_lookup | take_flush;
  assign queue_grant = take_lookup ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q      <= '0;
      starve_q      <= '0;
      wait_q        <= '0;
      phase_q       <= '0;
      prefer_free_q <= 1'b0;
      kept_q        <= '0;
      kept_lookup_q <= '0;
    end else begin
      kept_q        <= {keep_next, kept_q[2:1]};
      kept_lookup_q <= {keep_next & ~service_due, kept_lookup_q[2:1]};
      phase_q       <= (phase_q == PHASE_LAST) ? 3'd0 : phase_q + 3'd1;

      if (take_lookup || !(|queue_valid)) begin
        wait_q <= '0;
      end else if (wait_q != WAIT_LIMIT) begin
        wait_q <= wait_q + 3'd1;
      end

      if (take_lookup) begin
        rotate_q <= rotate_next;
      end

      if (take_flush || take_free) begin
        starve_q <= '0;
      end else if (starve_q != STARVE_LIMIT) begin
        starve_q <= starve_q + 4'd1;
      end

      if (take_flush) begin
        prefer_free_q <= 1'b1;
      end else if (take_free) begin
        prefer_free_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- flush vector
  // While parks are held for BIST, a park that was already accepted marks its set
  // again, so the flush that follows it in feed order wakes it too.
  always_comb begin
    flush_mark = flush_parks ? '0 : overflow_sets;
    if (flush_parks && take_park) begin
      flush_mark[op_set] = 1'b1;
    end
  end

  always_comb begin
    flush_taken = '0;
    flush_taken[flush_set] = take_flush;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush_q <= '0;
    end else if (flush_all) begin
      flush_q <= '1;
    end else begin
      flush_q <= (flush_q & ~flush_taken) | flush_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pointer_q <= '0;
    end else if (take_flush) begin
      flush_pointer_q <= flush_pointer_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------- feed select
  // The wide fields follow the round robin pick alone, not the slot decision,
  // because a flush op ignores them and a park or removal is selected by a
  // register.
  always_comb begin
    picked_atomic = 1'b0;
    picked_set    = '0;
    picked_tag    = '0;
    picked_mask   = '0;
    picked_data   = '0;
    for (int s = 0; s < SOURCES; s++) begin
      picked_atomic = picked_atomic | (pick[s] & queue_atomic[s]);
      picked_set    = picked_set    | ({SET_W{pick[s]}}  & queue_set[s]);
      picked_tag    = picked_tag    | ({PTAG_W{pick[s]}} & queue_tag[s]);
      picked_mask   = picked_mask   | ({MASK_W{pick[s]}} & queue_mask[s]);
      picked_data   = picked_data   | ({DATA_W{pick[s]}} & queue_data[s]);
    end
  end

  always_comb begin
    if (take_remove) begin
      op_next = FEED_REMOVE;
    end else if (take_park) begin
      op_next = FEED_PARK;
    end else if (take_lookup) begin
      op_next = picked_atomic ? FEED_ATOMIC : FEED_WRITE;
    end else begin
      op_next = FEED_FLUSH;
    end
  end

  // The directory read data reaches this register through the last mux alone.
  assign set_next  = take_remove ? directory_set
                   : take_park   ? op_set
                   : take_flush  ? flush_set
                   : picked_set;
  assign tag_next  = op_valid ? op_tag : picked_tag;
  assign mask_next = op_valid ? '0 : picked_mask;
  assign data_next = op_valid ? DATA_W'(op_fields) : picked_data;

  // ---------------------------------------------------------------- feed register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_op    <= FEED_WRITE;
      lookup     <= 1'b0;
    end else begin
      feed_valid <= feed_load;
      lookup     <= take_lookup;
      if (feed_load) begin
        feed_op <= op_next;
      end
    end
  end

  wam_clock_gate u_feed_gate (
    .clk       (clk),
    .enable    (feed_load),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_set  <= set_next;
    feed_tag  <= tag_next;
    feed_mask <= mask_next;
    feed_data <= data_next;
  end

endmodule
