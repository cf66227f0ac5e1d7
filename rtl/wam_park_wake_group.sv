// ============================================================================
// wam_park_wake_group.sv: lowest four pending wakes of a 16-warp group
// ============================================================================

module wam_park_wake_group
  import wam_pkg::*;
#(
  localparam int WIDTH = 16
) (
  input  logic [WIDTH-1:0]                    pending,
  input  logic [WIDTH-1:0][REASON_W-1:0]      reason,
  input  logic [WAKE_LANES-1:0]               take,

  output logic [WAKE_LANES-1:0]               count,
  output logic [WAKE_LANES-1:0][3:0]          pick_index,
  output logic [WAKE_LANES-1:0][REASON_W-1:0] pick_reason,
  output logic [WIDTH-1:0]                    sent
);

  // Counts up to four are carried as thermometer codes: bit k is set when the
  // count is at least k + 1. Sums and compares then stay two gates deep.
  logic [WIDTH-1:0][3:0]            below_in_quad;
  logic [3:0][3:0]                  quad_total;
  logic [3:0][3:0]                  quad_prefix;
  logic [WIDTH-1:0][3:0]            rank;
  logic [WIDTH-1:0][WAKE_LANES-1:0] rank_is;
  logic [WAKE_LANES-1:0][WIDTH-1:0] select;

  function automatic logic [3:0] rank_sum(input logic [3:0] a, input logic [3:0] b);
    rank_sum[0] = a[0] | b[0];
    rank_sum[1] = a[1] | b[1] | (a[0] & b[0]);
    rank_sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    rank_sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  // ---------------------------------------------------------------- ranks
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic [2:0] p;

    assign p = pending[4*q +: 3];

    assign below_in_quad[4*q]   = 4'b0000;
    assign below_in_quad[4*q+1] = {3'b000, p[0]};
    assign below_in_quad[4*q+2] = {2'b00, p[0] & p[1], p[0] | p[1]};
    assign below_in_quad[4*q+3] = {1'b0, p[0] & p[1] & p[2], (p[0] & p[1]) | (p[0] & p[2]) | (p[1] & p[2]),
                                   p[0] | p[1] | p[2]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad_total
    assign quad_total[q] = rank_sum(below_in_quad[4*q+3], {3'b000, pending[4*q+3]});
  end

  assign quad_prefix[0] = 4'b0000;
  assign quad_prefix[1] = quad_total[0];
  assign quad_prefix[2] = rank_sum(quad_total[0], quad_total[1]);
  assign quad_prefix[3] = rank_sum(rank_sum(quad_total[0], quad_total[1]), quad_total[2]);
  assign count          = rank_sum(rank_sum(quad_total[0], quad_total[1]), rank_sum(quad_total[2], quad_total[3]));

  for (genvar j = 0; j < WIDTH; j++) begin : g_rank
    assign rank[j]       = rank_sum(quad_prefix[j/4], below_in_quad[j]);
    assign rank_is[j][0] = ~rank[j][0];
    assign rank_is[j][1] = rank[j][0] & ~rank[j][1];
    assign rank_is[j][2] = rank[j][1] & ~rank[j][2];
    assign rank_is[j][3] = rank[j][2] & ~rank[j][3];
    assign sent[j]       = pending[j] && |(rank_is[j] & take);
  end

  // ---------------------------------------------------------------- picks
  for (genvar r = 0; r < WAKE_LANES; r++) begin : g_pick
    logic [3:0]          index;
    logic [REASON_W-1:0] chosen;

    for (genvar j = 0; j < WIDTH; j++) begin : g_select
      assign select[r][j] = pending[j] & rank_is[j][r];
    end

    always_comb begin
      index  = '0;
      chosen = '0;
      for (int j = 0; j < WIDTH; j++) begin
        index  = index  | ({4{select[r][j]}} & 4'(j));
        chosen = chosen | ({REASON_W{select[r][j]}} & reason[j]);
      end
    end

    assign pick_index[r]  = index;
    assign pick_reason[r] = chosen;
  end

endmodule
