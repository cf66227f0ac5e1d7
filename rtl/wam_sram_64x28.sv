// ============================================================================
// wam_sram_64x28.sv: 64x28 SRAM macro with its BIST collar
// ============================================================================

module wam_sram_64x28 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_fail_clr,
  output logic        fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;

  wam_sram_collar #(
    .ADDR_W (6),
    .WIDTH  (28)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (ce),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_fail_clr (bist_fail_clr),
    .fail          (fail),
    .macro_ce      (macro_ce),
    .macro_we      (macro_we),
    .macro_addr    (macro_addr),
    .macro_wdata   (macro_wdata),
    .macro_rdata   (rdata)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
