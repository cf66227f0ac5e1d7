// ============================================================================
// wam_park_port.sv: park port request buffer and registered ready
// ============================================================================

module wam_park_port
  import wam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hold,

  input  logic                   valid,
  output logic                   ready,
  input  logic [1:0]             op,
  input  logic [SM_WARP_W-1:0]   warp,
  input  logic                   space,
  input  logic                   width,
  input  logic [PRED_W-1:0]      pred,
  input  logic [PARK_ADDR_W-1:0] addr,
  input  logic [VALUE_W-1:0]     value,
  input  logic [TIMEOUT_W-1:0]   timeout,

  input  logic                   taken,
  output logic                   full,
  output logic [1:0]             held_op,
  output logic [SM_WARP_W-1:0]   held_warp,
  output logic                   held_space,
  output logic                   held_width,
  output logic [PRED_W-1:0]      held_pred,
  output logic [PARK_ADDR_W-1:0] held_addr,
  output logic [VALUE_W-1:0]     held_value,
  output logic [TIMEOUT_W-1:0]   held_timeout
);

  logic accept;
  logic held_clk;

  assign accept = valid & ready;

  // ---------------------------------------------------------------- handshake
  // Ready drops for the cycle after every acceptance, so the port takes at
  // most one request in two cycles even when the buffer empties at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      full  <= 1'b0;
    end else begin
      ready <= ~hold & ~accept & (~full | taken);
      full  <= accept | (full & ~taken);
    end
  end

  // ---------------------------------------------------------------- request buffer
  wam_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op      <= op;
    held_warp    <= warp;
    held_space   <= space;
    held_width   <= width;
    held_pred    <= pred;
    held_addr    <= addr;
    held_value   <= value;
    held_timeout <= timeout;
  end

endmodule
