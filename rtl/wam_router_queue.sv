// ============================================================================
// wam_router_queue.sv: one-entry event queue of a source and bank
// ============================================================================

module wam_router_queue #(
  parameter int WIDTH = 318
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             arrival,
  input  logic             request,
  input  logic [WIDTH-1:0] entry_in,
  input  logic             grant,

  output logic             valid,
  output logic [WIDTH-1:0] entry,
  output logic             overflow
);

  logic load;
  logic entry_load;
  logic entry_clk;

  // An entry granted to the feed in this cycle makes room for the next event.
  assign load     = request & (~valid | grant);
  assign overflow = request & valid & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load | (valid & ~grant);
    end
  end

  // ---------------------------------------------------------------- entry
  // The entry is written for every event to this bank that finds room, kept
  // or dropped, because the set filter's lookup is too slow for the gate's
  // enable. A dropped event leaves the entry invalid, so its contents are
  // never read.
  assign entry_load = arrival & (~valid | grant);

  wam_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_in;
  end

endmodule
