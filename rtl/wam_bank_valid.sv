// ============================================================================
// wam_bank_valid.sv: valid and value-lost flops, way allocation
// ============================================================================

module wam_bank_valid
  import wam_pkg::*;
#(
  parameter int WAYS = MAX_WAYS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  logic [SET_W-1:0]          feed_set,
  output logic [WAYS-1:0]           free_way,
  output logic                      free_any,

  input  logic                      placed,
  input  logic [SET_W-1:0]          placed_set,
  input  logic [WAYS-1:0]           placed_way,

  input  logic [SET_W-1:0]          free_set,
  input  logic [WAYS-1:0]           free_ways,

  input  logic [SET_W-1:0]          read_set,
  output logic [WAYS-1:0]           read_valid,
  output logic [WAYS-1:0]           read_lost,

  output logic [SETS-1:0][WAYS-1:0] valid,
  output logic [SETS-1:0]           occupancy
);

  localparam int HALF_W = SET_W / 2;
  localparam int GROUP  = 1 << HALF_W;

  logic [SETS-1:0][WAYS-1:0] lost;
  logic [SETS-1:0][WAYS-1:0] available;
  logic [SETS-1:0][WAYS-1:0] lowest;
  logic [SETS-1:0]           any;
  logic [GROUP-1:0]          low_select;
  logic [GROUP-1:0]          high_select;
  logic [SETS-1:0]           set_select;
  logic [WAYS-1:0]           selected_way;
  logic                      selected_any;
  logic [WAYS-1:0]           held_available;
  logic [WAYS-1:0]           held_way;
  logic                      held_any;
  logic                      same_set;
  logic [SETS-1:0][WAYS-1:0] valid_next;
  logic [SETS-1:0][WAYS-1:0] lost_next;

  // ---------------------------------------------------------------- lowest free way
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      available[s] = ~valid[s];
      lowest[s]    = available[s] & ~(available[s] - 1'b1);
      any[s]       = |available[s];
    end
  end

  // ---------------------------------------------------------------- feed set mux
  // The feed set arrives late in the cycle, so it is predecoded in two
  // halves and selects through an AND-OR rather than a mux tree.
  for (genvar i = 0; i < GROUP; i++) begin : g_predecode
    assign low_select[i]  = feed_set[HALF_W-1:0] == HALF_W'(i);
    assign high_select[i] = feed_set[SET_W-1:HALF_W] == HALF_W'(i);
  end

  for (genvar s = 0; s < SETS; s++) begin : g_select
    assign set_select[s] = low_select[s % GROUP] & high_select[s / GROUP];
  end

  always_comb begin
    selected_way = '0;
    selected_any = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      selected_way = selected_way | ({WAYS{set_select[s]}} & lowest[s]);
      selected_any = selected_any | (set_select[s] & any[s]);
    end
  end

  // ---------------------------------------------------------------- placed park bypass
  // The park in the feed input register sets its valid bit at the end of
  // this cycle, so a park on the same set behind it chooses from this copy.
  // The bypass keeps the 256 valid flops off the feed pins.
  assign held_available = ~read_valid & ~placed_way;
  assign held_way       = held_available & ~(held_available - 1'b1);
  assign held_any       = |held_available;
  assign same_set       = placed & (feed_set == placed_set);

  assign free_way = same_set ? held_way : selected_way;
  assign free_any = same_set ? held_any : selected_any;

  // ---------------------------------------------------------------- mask read
  assign read_valid = valid[read_set];
  assign read_lost  = lost[read_set];

  // ---------------------------------------------------------------- flop update
  // A park rewrites the whole value word, so every way but its own loses its
  // compare value. Free ways are marked too and cleared when parked.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      valid_next[s] = valid[s];
      lost_next[s]  = lost[s];
      if (free_set == SET_W'(s)) begin
        valid_next[s] = valid_next[s] & ~free_ways;
      end
      if (placed && placed_set == SET_W'(s)) begin
        valid_next[s] = valid_next[s] | placed_way;
        lost_next[s]  = ~placed_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      lost  <= '0;
    end else begin
      valid <= valid_next;
      lost  <= lost_next;
    end
  end

  // ---------------------------------------------------------------- occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        occupancy[s] <= |valid[s];
      end
    end
  end

endmodule
