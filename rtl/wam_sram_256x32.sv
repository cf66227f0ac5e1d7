// ============================================================================
// wam_sram_256x32.sv: 256x32 SRAM macro with its BIST collar
// ============================================================================

module wam_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_fail_clr,
  output logic        fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  wam_sram_collar #(
    .ADDR_W (8),
    .WIDTH  (32)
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

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
