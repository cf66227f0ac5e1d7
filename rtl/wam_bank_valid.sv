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

  input  logic                      park,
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

  logic [SETS-1:0][WAYS-1:0]  lost;
  logic [SETS-1:0][WAYS-1:0]  valid_next;
  logic [SETS-1:0][WAYS-1:0]  lost_next;

  logic [SETS-1:0][WAYS-1:0]  first_free;
  logic [SETS-1:0]            any_free;
  logic [SETS-1:0][WAYS-1:0]  available;
  logic [SETS-1:0][WAYS-1:0]  left_available;
  logic [SETS-1:0]            park_here;
  logic [SETS-1:0][WAYS-1:0]  first_next;
  logic [SETS-1:0]            any_next;

  logic [GROUP-1:0]           low_select;
  logic [GROUP-1:0]           high_select;
  logic [SETS-1:0]            set_select;
  logic [GROUP-1:0][WAYS-1:0] group_way;
  logic [GROUP-1:0]           group_any;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    lowest = ways & ~(ways - 1'b1);
  endfunction

  // ---------------------------------------------------------------- feed set select
  // The lowest free way of every set waits in flops, so the feed set is the
  // only late input here. It is predecoded in two halves and selects through
  // a two-level AND-OR.
  for (genvar i = 0; i < GROUP; i++) begin : g_predecode
    assign low_select[i]  = feed_set[HALF_W-1:0] == HALF_W'(i);
    assign high_select[i] = feed_set[SET_W-1:HALF_W] == HALF_W'(i);
  end

  for (genvar s = 0; s < SETS; s++) begin : g_select
    assign set_select[s] = low_select[s % GROUP] & high_select[s / GROUP];
  end

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      group_way[j] = '0;
      group_any[j] = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        group_way[j] = group_way[j] | ({WAYS{low_select[i]}} & first_free[GROUP*j+i]);
        group_any[j] = group_any[j] | (low_select[i] & any_free[GROUP*j+i]);
      end
    end
  end

  always_comb begin
    free_way = '0;
    free_any = 1'b0;
    for (int j = 0; j < GROUP; j++) begin
      free_way = free_way | ({WAYS{high_select[j]}} & group_way[j]);
      free_any = free_any | (high_select[j] & group_any[j]);
    end
  end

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

  // ---------------------------------------------------------------- next free way
  // The park on the feed sets its valid bit a cycle after the next one, so
  // its way is taken out of its set here already. The park behind it then
  // needs no bypass behind the feed pins. Both choices come from registers,
  // and the feed set only picks one.
  for (genvar s = 0; s < SETS; s++) begin : g_next
    assign available[s]      = clear ? '1 : ~valid_next[s];
    assign left_available[s] = available[s] & ~first_free[s];
    assign park_here[s]      = park & set_select[s];

    assign first_next[s] = park_here[s] ? lowest(left_available[s]) : lowest(available[s]);
    assign any_next[s]   = park_here[s] ? |left_available[s] : |available[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= {SETS{WAYS'(1)}};
      any_free   <= '1;
    end else begin
      first_free <= first_next;
      any_free   <= any_next;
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
