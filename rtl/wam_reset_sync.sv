// ============================================================================
// wam_reset_sync.sv: two-flop reset synchronizer with test bypass
// ============================================================================

module wam_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  input  logic bypass_n,
  output logic reset_out_n
);

  logic synced_n;

  // ---------------------------------------------------------------- synchronizer
  // Both edges of the reset pass the two flops, so assertion is synchronous
  // too. The flops carry no reset of their own, since ASAP7 has no scan flop
  // with an asynchronous reset.
  wam_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (synced_n)
  );

  // ---------------------------------------------------------------- test bypass
  assign reset_out_n = test_mode ? bypass_n : synced_n;

endmodule
