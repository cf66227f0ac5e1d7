// ============================================================================
// wam_park_wake_port.sv: pending wakes, credits and wake port of one SM
// ============================================================================

module wam_park_wake_port
  import wam_pkg::*;
#(
  localparam int SM_WARPS = 2 ** SM_WARP_W
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [SM_WARPS-1:0]                woken,
  input  logic [SM_WARPS-1:0][REASON_W-1:0]  woken_reason,

  input  logic [WAKE_LANES-1:0]              credit,
  output logic [WAKE_LANES-1:0]              wake_valid,
  output logic [WAKE_LANES*SM_WARP_W-1:0]    wake_warp,
  output logic [WAKE_LANES*REASON_W-1:0]     wake_reason,

  output logic [SM_WARPS-1:0]                pending
);

  localparam int GROUPS  = SM_WARPS / 16;
  localparam int SOURCES = GROUPS + 1;
  localparam int WRAP    = GROUPS;

  logic [SM_WARPS-1:0][REASON_W-1:0]                reason_q;
  logic [SM_WARPS-1:0]                              arrivals;
  logic [SM_WARPS-1:0]                              sent;
  logic [WAKE_LANES-1:0]                            returned_q;
  logic [3:0]                                       credits_q;
  logic [2:0]                                       returned;
  logic [WAKE_LANES:0][3:0]                         credits_next;

  // Order of the lanes
  logic [SM_WARP_W-1:0]                             last_sent;
  logic [GROUPS-1:0]                                first_q;
  logic [GROUPS-1:0]                                first_next;
  logic [15:1]                                      low_q;
  logic [15:1]                                      low_next;
  logic [15:0]                                      low_mask;
  logic [1:0]                                       first_group;
  logic [SOURCES-1:0][15:0]                         source_pending;
  logic [SOURCES-1:0][15:0][REASON_W-1:0]           source_reason;
  logic [GROUPS-1:0][15:0][REASON_W-1:0]            group_reason;
  logic [15:0]                                      wrap_pending;
  logic [15:0][REASON_W-1:0]                        wrap_reason;
  logic [SOURCES-1:0][15:0]                         source_sent;

  // Counts up to four are carried as thermometer codes: bit k is set when the
  // count is at least k + 1.
  logic [WAKE_LANES-1:0]                            limit;
  logic [WAKE_LANES-1:0]                            total;
  logic [WAKE_LANES-1:0]                            leaving;
  logic [SOURCES-1:0][WAKE_LANES-1:0]               source_count;
  logic [SOURCES-1:0][WAKE_LANES-1:0]               source_prefix;
  logic [SOURCES-1:0][WAKE_LANES-1:0]               source_take;
  logic [SOURCES-1:0][WAKE_LANES:0]                 prefix_is;
  logic [SOURCES-1:0][WAKE_LANES-1:0][3:0]          pick_index;
  logic [SOURCES-1:0][WAKE_LANES-1:0][REASON_W-1:0] pick_reason;
  logic [SOURCES-1:0][1:0]                          source_group;
  logic [WAKE_LANES-1:0]                            masked_total;
  logic [WAKE_LANES-1:0]                            last_lane;

  logic [WAKE_LANES-1:0][SM_WARP_W-1:0]             lane_warp;
  logic [WAKE_LANES-1:0][REASON_W-1:0]              lane_reason;

  function automatic logic [3:0] count_sum(input logic [3:0] a, input logic [3:0] b);
    count_sum[0] = a[0] | b[0];
    count_sum[1] = a[1] | b[1] | (a[0] & b[0]);
    count_sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    count_sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  // Difference a - b, floored at zero.
  function automatic logic [3:0] count_left(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] b_is;
    b_is = {b[2] & ~b[3], b[1] & ~b[2], b[0] & ~b[1], ~b[0]};
    count_left[0] = (b_is[0] & a[0]) | (b_is[1] & a[1]) | (b_is[2] & a[2]) | (b_is[3] & a[3]);
    count_left[1] = (b_is[0] & a[1]) | (b_is[1] & a[2]) | (b_is[2] & a[3]);
    count_left[2] = (b_is[0] & a[2]) | (b_is[1] & a[3]);
    count_left[3] = b_is[0] & a[3];
  endfunction

  function automatic logic [2:0] count_value(input logic [3:0] a);
    count_value = 3'(a[0]) + 3'(a[1]) + 3'(a[2]) + 3'(a[3]);
  endfunction

  // ---------------------------------------------------------------- cyclic order
  // Waiting wakes leave in warp order, starting after the last warp sent, so
  // no wake waits behind more than 63 others. The group of that warp is split
  // in two: its warps above the last one go first and the rest go last, after
  // the other three groups in turn. The group and the split are held decoded
  // (first_q one-hot, low_q set up to the last warp), since they start the
  // longest path of the cycle.
  assign low_mask = {low_q, 1'b1};

  always_comb begin
    first_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_group = first_group | ({2{first_q[g]}} & 2'(g));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_split
    assign source_pending[g] = pending[16*g +: 16] & ~({16{first_q[g]}} & low_mask);
    assign group_reason[g]   = reason_q[16*g +: 16];
    assign source_reason[g]  = group_reason[g];
  end

  always_comb begin
    wrap_pending = '0;
    wrap_reason  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      wrap_pending = wrap_pending | ({16{first_q[g]}} & pending[16*g +: 16] & low_mask);
      wrap_reason  = wrap_reason  | ({16*REASON_W{first_q[g]}} & group_reason[g]);
    end
  end

  assign source_pending[WRAP] = wrap_pending;
  assign source_reason[WRAP]  = wrap_reason;

  // ---------------------------------------------------------------- 16-warp groups
  for (genvar v = 0; v < SOURCES; v++) begin : g_group
    wam_park_wake_group u_group (
      .pending     (source_pending[v]),
      .reason      (source_reason[v]),
      .take        (source_take[v]),
      .count       (source_count[v]),
      .pick_index  (pick_index[v]),
      .pick_reason (pick_reason[v]),
      .sent        (source_sent[v])
    );

    assign source_take[v] = count_left(limit, source_prefix[v]);
    assign prefix_is[v]   = {source_prefix[v][3], source_prefix[v][2:0] & ~source_prefix[v][3:1], ~source_prefix[v][0]};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_sent
    assign sent[16*g +: 16] = source_sent[g] | ({16{first_q[g]}} & source_sent[WRAP]);
    assign source_group[g]  = 2'(g);
  end

  assign source_group[WRAP] = first_group;

  // Each group's prefix counts the groups that come before it in turn: one,
  // two or three of the groups just below it, cyclically.
  for (genvar g = 0; g < GROUPS; g++) begin : g_prefix
    localparam int BEFORE_1 = (g + 3) % GROUPS;
    localparam int BEFORE_2 = (g + 2) % GROUPS;
    localparam int BEFORE_3 = (g + 1) % GROUPS;

    logic [WAKE_LANES-1:0] sum_1;
    logic [WAKE_LANES-1:0] sum_2;
    logic [WAKE_LANES-1:0] sum_3;

    assign sum_1            = source_count[BEFORE_1];
    assign sum_2            = count_sum(source_count[BEFORE_2], sum_1);
    assign sum_3            = count_sum(source_count[BEFORE_3], sum_2);
    assign source_prefix[g] = ({WAKE_LANES{first_q[BEFORE_1]}} & sum_1)
                            | ({WAKE_LANES{first_q[BEFORE_2]}} & sum_2)
                            | ({WAKE_LANES{first_q[BEFORE_3]}} & sum_3);
  end

  assign masked_total        = count_sum(count_sum(source_count[0], source_count[1]),
                                         count_sum(source_count[2], source_count[3]));
  assign source_prefix[WRAP] = masked_total;
  assign total               = count_sum(masked_total, source_count[WRAP]);

  // ---------------------------------------------------------------- lane select
  // Lanes fill from lane 0 upwards in the cyclic order.
  assign limit   = {credits_q >= 4'd4, credits_q >= 4'd3, credits_q >= 4'd2, credits_q != 4'd0};
  assign leaving = total & limit;

  for (genvar r = 0; r < WAKE_LANES; r++) begin : g_lane
    logic [SOURCES-1:0][SM_WARP_W-1:0] warp_term;
    logic [SOURCES-1:0][REASON_W-1:0]  reason_term;

    // Lane r takes pick k of the group whose prefix is r - k.
    for (genvar v = 0; v < SOURCES; v++) begin : g_source
      logic [r:0]                      hit;
      logic [r:0][SM_WARP_W-1:0]       warp;
      logic [r:0][REASON_W-1:0]        reason;

      for (genvar k = 0; k <= r; k++) begin : g_pick
        assign hit[k]    = prefix_is[v][r-k] & source_count[v][k];
        assign warp[k]   = {SM_WARP_W{hit[k]}} & {source_group[v], pick_index[v][k]};
        assign reason[k] = {REASON_W{hit[k]}} & pick_reason[v][k];
      end

      logic [SM_WARP_W-1:0] warp_any;
      logic [REASON_W-1:0]  reason_any;

      always_comb begin
        warp_any   = '0;
        reason_any = '0;
        for (int k = 0; k <= r; k++) begin
          warp_any   = warp_any   | warp[k];
          reason_any = reason_any | reason[k];
        end
      end

      assign warp_term[v]   = warp_any;
      assign reason_term[v] = reason_any;
    end

    logic [SM_WARP_W-1:0] warp_all;
    logic [REASON_W-1:0]  reason_all;

    always_comb begin
      warp_all   = '0;
      reason_all = '0;
      for (int v = 0; v < SOURCES; v++) begin
        warp_all   = warp_all   | warp_term[v];
        reason_all = reason_all | reason_term[v];
      end
    end

    assign lane_warp[r]   = warp_all;
    assign lane_reason[r] = reason_all;
  end

  // ---------------------------------------------------------------- last warp sent
  // The pick that lands on the last leaving lane is selected straight from
  // the groups, not from the lane words.
  assign last_lane = leaving & ~{1'b0, leaving[WAKE_LANES-1:1]};

  always_comb begin
    last_sent = '0;
    for (int v = 0; v < SOURCES; v++) begin
      for (int k = 0; k < WAKE_LANES; k++) begin
        logic lands;

        lands = 1'b0;
        for (int r = k; r < WAKE_LANES; r++) begin
          lands = lands | (last_lane[r] & prefix_is[v][r-k]);
        end
        lands     = lands & source_count[v][k];
        last_sent = last_sent | ({SM_WARP_W{lands}} & {source_group[v], pick_index[v][k]});
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    assign first_next[g] = last_sent[SM_WARP_W-1 -: 2] == 2'(g);
  end

  for (genvar j = 1; j < 16; j++) begin : g_low
    assign low_next[j] = 4'(j) <= last_sent[3:0];
  end

  // The order starts at warp 0 after a reset, as if warp 63 was sent last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= {1'b1, {(GROUPS-1){1'b0}}};
      low_q   <= '1;
    end else if (|leaving) begin
      first_q <= first_next;
      low_q   <= low_next;
    end
  end

  // ---------------------------------------------------------------- pending bits
  // A wake for a warp that is already pending is a repeat and is ignored.
  assign arrivals = woken & ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~sent) | arrivals;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SM_WARPS; i++) begin
      if (arrivals[i]) begin
        reason_q[i] <= woken_reason[i];
      end
    end
  end

  // ---------------------------------------------------------------- credits
  // The count after each possible number of leaving wakes is prepared from
  // registers, so the lane select only picks one of them.
  assign returned = 3'(returned_q[0]) + 3'(returned_q[1]) + 3'(returned_q[2]) + 3'(returned_q[3]);

  for (genvar n = 0; n <= WAKE_LANES; n++) begin : g_credit
    logic [3:0] left;

    assign left            = credits_q + 4'(returned) - 4'(n);
    assign credits_next[n] = (left > 4'(WAKE_CREDITS)) ? 4'(WAKE_CREDITS) : left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= '0;
      credits_q  <= 4'(WAKE_CREDITS);
    end else begin
      returned_q <= credit;
      credits_q  <= credits_next[count_value(leaving)];
    end
  end

  // ---------------------------------------------------------------- wake port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= '0;
    end else begin
      wake_valid <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    wake_warp   <= lane_warp;
    wake_reason <= lane_reason;
  end

endmodule
