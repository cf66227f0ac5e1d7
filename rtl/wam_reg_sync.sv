// ============================================================================
// wam_reg_sync.sv: core side of the register handshake
// ============================================================================

module wam_reg_sync (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic        request_toggle,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [15:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [15:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic handshake_rst_n;
  logic request_sync;

  // Either reset clears this end, so neither reset alone can replay the last
  // access once the other end has cleared its toggle.
  assign handshake_rst_n = core_rst_n & fabric_rst_n;

  // ---------------------------------------------------------------- request synchronizer
  wam_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------- access
  // Index, write flag and write data are held by the fabric side, so they
  // are stable once the toggle has passed the synchronizer.
  assign access_valid = request_sync ^ acknowledge_toggle;
  assign access_write = request_write;
  assign access_index = request_index;
  assign access_wdata = request_wdata;

  // ---------------------------------------------------------------- acknowledge
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata <= access_rdata;
    end
  end

endmodule
