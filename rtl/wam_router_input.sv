// ============================================================================
// wam_router_input.sv: event input register, partial tag and set filter
// ============================================================================

module wam_router_input
  import wam_pkg::*;
#(
  parameter int         SECTOR_W = SHARED_SECTOR_W,
  parameter bit         GLOBAL   = 1'b0,
  parameter logic [1:0] SM       = 2'd0,
  parameter int         TRACKED  = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic                        in_atomic,
  input  logic [SECTOR_W-1:0]         in_sector,
  input  logic [MASK_W-1:0]           in_mask,
  input  logic [DATA_W-1:0]           in_data,

  input  logic [BANKS*SETS-1:0]       occupancy,
  input  logic [TRACKED-1:0]          inflight_valid,
  input  logic [TRACKED-1:0][7:0]     inflight_slot,
  input  logic                        drop_all,

  output logic [BANKS-1:0]            arrival,
  output logic [BANKS-1:0]            request,
  output logic                        dropped,
  output logic                        event_atomic,
  output logic [SET_W-1:0]            event_set,
  output logic [PTAG_W-1:0]           event_tag,
  output logic [MASK_W-1:0]           event_mask,
  output logic [DATA_W-1:0]           event_data
);

  logic                valid_q;
  logic                atomic_q;
  logic [SECTOR_W-1:0] sector_q;
  logic                data_clk;
  logic [1:0]          bank;
  logic [7:0]          slot;
  logic [TRACKED-1:0]  inflight_match;
  logic                occupied;

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  wam_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    atomic_q   <= in_atomic;
    sector_q   <= in_sector;
    event_mask <= in_mask;
    event_data <= in_data;
  end

  // ---------------------------------------------------------------- bank, set and tag
  assign bank         = sector_q[1:0];
  assign event_set    = sector_q[7:2];
  assign event_atomic = atomic_q;
  assign slot         = {bank, event_set};

  if (GLOBAL) begin : g_global_tag
    assign event_tag = global_tag(sector_q);
  end else begin : g_shared_tag
    assign event_tag = shared_tag(SM, sector_q);
  end

  // ---------------------------------------------------------------- set filter
  always_comb begin
    for (int i = 0; i < TRACKED; i++) begin
      inflight_match[i] = inflight_valid[i] && inflight_slot[i] == slot;
    end
  end

  assign occupied = occupancy[slot] | (|inflight_match);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arrival[b] = valid_q && bank == 2'(b);
      request[b] = arrival[b] && occupied && !drop_all;
    end
  end

  assign dropped = valid_q && (!occupied || drop_all);

endmodule
