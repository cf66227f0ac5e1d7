// ============================================================================
// wam_bank_timeout.sv: epoch counters and expiry scheduling
// ============================================================================

module wam_bank_timeout
  import wam_pkg::*;
#(
  parameter int WAYS = MAX_WAYS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      tick,

  input  logic [SETS-1:0][WAYS-1:0] valid,

  input  logic                      load,
  input  logic [SET_W-1:0]          load_set,
  input  logic [WAYS-1:0]           load_way,
  input  logic [TIMEOUT_W-1:0]      load_timeout,

  input  logic                      idle,
  output logic                      pending,
  output logic [SET_W-1:0]          pending_set,
  output logic [WAYS-1:0]           pending_ways,
  output logic                      service_req
);

  logic                                     tick_q;
  logic [SETS-1:0][WAYS-1:0][TIMEOUT_W-1:0] counter;
  logic [SETS-1:0][WAYS-1:0]                expired;
  logic [SETS-1:0][WAYS-1:0]                waiting;
  logic [SETS-1:0]                          set_waiting;
  logic [SETS-1:0]                          waiting_above;
  logic [SETS-1:0]                          offered;
  logic [SETS-1:0]                          waiting_at_or_below;
  logic [SETS-1:0]                          pending_select;
  logic                                     idle_q;
  logic [SETS-1:0]                          taken_select;
  logic [SET_W-1:0]                         taken_set;
  logic [WAYS-1:0]                          taken_ways;
  logic [SET_W-1:0]                         served_q;
  logic [SET_W-1:0]                         served;

  // ---------------------------------------------------------------- tick input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= tick;
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic loading;
      logic taking;
      logic counting;

      assign loading  = load & (load_set == SET_W'(s)) & load_way[w];
      assign taking   = idle_q & taken_select[s] & taken_ways[w];
      assign counting = tick_q & valid[s][w] & (counter[s][w] != '0);

      // A freed way may keep its expiry flag. The flag is only read with the
      // valid bit, and the park that sets the valid bit also clears the flag.
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          counter[s][w] <= '0;
          expired[s][w] <= 1'b0;
        end else if (loading) begin
          counter[s][w] <= load_timeout;
          expired[s][w] <= 1'b0;
        end else begin
          if (counting) begin
            counter[s][w] <= counter[s][w] - 1'b1;
          end
          if (taking) begin
            expired[s][w] <= 1'b0;
          end else if (counting && counter[s][w] == TIMEOUT_W'(1)) begin
            expired[s][w] <= 1'b1;
          end
        end
      end

      // The set in the feed input register clears its flags one cycle late.
      assign waiting[s][w] = expired[s][w] & valid[s][w] & ~taking;
    end

    assign set_waiting[s] = |waiting[s];
  end

  // ---------------------------------------------------------------- next waiting set
  // Waiting sets are served in cyclic order: the lowest one above the set
  // served last, else the lowest one. A set with an expired waiter therefore
  // waits for at most 63 other timeout operations, however often lower sets
  // expire again. The set taken in this cycle already counts as served last.
  assign served = (idle_q && (|taken_select)) ? taken_set : served_q;

  for (genvar s = 0; s < SETS; s++) begin : g_above
    assign waiting_above[s] = set_waiting[s] & (SET_W'(s) > served);
  end

  assign offered = (|waiting_above) ? waiting_above : set_waiting;

  // Binary find-first tree: each node keeps the lower child when it has an
  // offered set, so the depth grows with the log of the set count.
  for (genvar level = 0; level <= SET_W; level++) begin : g_level
    localparam int NODES = SETS >> level;

    logic [NODES-1:0]            any;
    logic [NODES-1:0][SET_W-1:0] index;
    logic [NODES-1:0][WAYS-1:0]  ways;

    if (level == 0) begin : g_leaf
      assign any   = offered;
      assign index = '0;
      assign ways  = waiting;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        logic lower;

        assign lower    = g_level[level-1].any[2*n];
        assign any[n]   = lower | g_level[level-1].any[2*n+1];
        assign index[n] = lower ? g_level[level-1].index[2*n]
                                : g_level[level-1].index[2*n+1] | SET_W'(1 << (level - 1));
        assign ways[n]  = lower ? g_level[level-1].ways[2*n] : g_level[level-1].ways[2*n+1];
      end
    end
  end

  assign pending      = g_level[SET_W].any[0];
  assign pending_set  = g_level[SET_W].index[0];
  assign pending_ways = g_level[SET_W].ways[0];

  // ---------------------------------------------------------------- taken set
  // A prefix OR beside the tree gives the one-hot set select without
  // decoding the tree's index, which would lengthen the scheduling loop.
  always_comb begin
    waiting_at_or_below = offered;
    for (int level = 0; level < SET_W; level++) begin
      waiting_at_or_below = waiting_at_or_below | (waiting_at_or_below << (1 << level));
    end
  end

  assign pending_select = offered & ~(waiting_at_or_below << 1);

  // The offered set is taken if the feed was idle in its cycle. The idle
  // bit has a register of its own, so the feed pin drives one flop and not
  // the 64 set selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle;
    end
  end

  always_ff @(posedge clk) begin
    taken_select <= pending_select;
    taken_set    <= pending_set;
    taken_ways   <= pending_ways;
  end

  // After a reset the order starts at set 0, as if set 63 was served last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= SET_W'(SETS - 1);
    end else begin
      served_q <= served;
    end
  end

  // ---------------------------------------------------------------- service request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_req <= 1'b0;
    end else begin
      service_req <= pending;
    end
  end

endmodule
