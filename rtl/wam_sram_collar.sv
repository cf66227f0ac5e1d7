// ============================================================================
// wam_sram_collar.sv: BIST collar muxes and read compare
// ============================================================================

module wam_sram_collar #(
  parameter int ADDR_W = 6,
  parameter int WIDTH  = 28
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,

  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic              bist_wdata,
  input  logic              bist_cmp,
  input  logic              bist_exp,
  input  logic              bist_fail_clr,
  output logic              fail,

  output logic              macro_ce,
  output logic              macro_we,
  output logic [ADDR_W-1:0] macro_addr,
  output logic [WIDTH-1:0]  macro_wdata,
  input  logic [WIDTH-1:0]  macro_rdata
);

  logic compare_q;
  logic expected_q;
  logic mismatch;

  // ---------------------------------------------------------------- input muxes
  assign macro_ce    = bist_mode ? bist_ce : ce;
  assign macro_we    = bist_mode ? bist_we : we;
  assign macro_addr  = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {WIDTH{bist_wdata}} : wdata;

  // ---------------------------------------------------------------- read compare
  // The compare strobe is delayed one cycle to meet the read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_mode & bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= bist_exp;
  end

  assign mismatch = |(macro_rdata ^ {WIDTH{expected_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_fail_clr) begin
      fail <= 1'b0;
    end else if (compare_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
