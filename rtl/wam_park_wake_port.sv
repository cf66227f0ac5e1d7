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

  localparam int GROUPS = SM_WARPS / 16;

  logic [SM_WARPS-1:0][REASON_W-1:0]               reason_q;
  logic [SM_WARPS-1:0]                             arrivals;
  logic [SM_WARPS-1:0]                             sent;
  logic [WAKE_LANES-1:0]                           returned_q;
  logic [3:0]                                      credits_q;
  logic [2:0]                                      returned;
  logic [WAKE_LANES:0][3:0]                        credits_next;

  // Counts up to four are carried as thermometer codes: bit k is set when the
  // count is at least k + 1.
  logic [WAKE_LANES-1:0]                           limit;
  logic [WAKE_LANES-1:0]                           total;
  logic [WAKE_LANES-1:0]                           leaving;
  logic [GROUPS-1:0][WAKE_LANES-1:0]               group_count;
  logic [GROUPS-1:0][WAKE_LANES-1:0]               group_prefix;
  logic [GROUPS-1:0][WAKE_LANES-1:0]               group_take;
  logic [GROUPS-1:0][WAKE_LANES:0]                 prefix_is;
  logic [GROUPS-1:0][WAKE_LANES-1:0][3:0]          pick_index;
  logic [GROUPS-1:0][WAKE_LANES-1:0][REASON_W-1:0] pick_reason;

  logic [WAKE_LANES-1:0][SM_WARP_W-1:0]            lane_warp;
  logic [WAKE_LANES-1:0][REASON_W-1:0]             lane_reason;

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

  // ---------------------------------------------------------------- 16-warp groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    wam_park_wake_group u_group (
      .pending     (pending[16*g +: 16]),
      .reason      (reason_q[16*g +: 16]),
      .take        (group_take[g]),
      .count       (group_count[g]),
      .pick_index  (pick_index[g]),
      .pick_reason (pick_reason[g]),
      .sent        (sent[16*g +: 16])
    );

    assign group_take[g]  = count_left(limit, group_prefix[g]);
    assign prefix_is[g]   = {group_prefix[g][3], group_prefix[g][2:0] & ~group_prefix[g][3:1], ~group_prefix[g][0]};
  end

  assign group_prefix[0] = 4'b0000;
  assign group_prefix[1] = group_count[0];
  assign group_prefix[2] = count_sum(group_count[0], group_count[1]);
  assign group_prefix[3] = count_sum(count_sum(group_count[0], group_count[1]), group_count[2]);
  assign total           = count_sum(count_sum(group_count[0], group_count[1]),
                                     count_sum(group_count[2], group_count[3]));

  // ---------------------------------------------------------------- lane select
  // Lanes fill from the lowest group upwards, lowest warp first within a group.
  assign limit      = {credits_q >= 4'd4, credits_q >= 4'd3, credits_q >= 4'd2, credits_q != 4'd0};
  assign leaving    = total & limit;

  for (genvar r = 0; r < WAKE_LANES; r++) begin : g_lane
    logic [GROUPS-1:0][SM_WARP_W-1:0] warp_term;
    logic [GROUPS-1:0][REASON_W-1:0]  reason_term;

    // Lane r takes pick k of the group whose prefix is r - k.
    for (genvar g = 0; g < GROUPS; g++) begin : g_source
      logic [r:0]                      hit;
      logic [r:0][SM_WARP_W-1:0]       warp;
      logic [r:0][REASON_W-1:0]        reason;

      for (genvar k = 0; k <= r; k++) begin : g_pick
        assign hit[k]    = prefix_is[g][r-k] & group_count[g][k];
        assign warp[k]   = {SM_WARP_W{hit[k]}} & {2'(g), pick_index[g][k]};
        assign reason[k] = {REASON_W{hit[k]}} & pick_reason[g][k];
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

      assign warp_term[g]   = warp_any;
      assign reason_term[g] = reason_any;
    end

    assign lane_warp[r]   = warp_term[0] | warp_term[1] | warp_term[2] | warp_term[3];
    assign lane_reason[r] = reason_term[0] | reason_term[1] | reason_term[2] | reason_term[3];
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
