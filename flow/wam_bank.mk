# ============================================================================
# wam_bank.mk: sources of the watch bank partition
# ============================================================================

RTL_wam_bank := \
  rtl/wam_pkg.sv \
  rtl/wam_clock_gate.sv \
  rtl/wam_sram_collar.sv \
  rtl/wam_sram_64x28.sv \
  rtl/wam_sram_64x21.sv \
  rtl/wam_sram_64x256.sv \
  rtl/wam_bank_valid.sv \
  rtl/wam_bank_timeout.sv \
  rtl/wam_bank_extract.sv \
  rtl/wam_bank_predicate.sv \
  rtl/wam_bank.sv
