# ============================================================================
# wam_router.mk: sources of the router partition
# ============================================================================

RTL_wam_router := \
  rtl/wam_pkg.sv \
  rtl/wam_clock_gate.sv \
  rtl/wam_sram_collar.sv \
  rtl/wam_sram_256x32.sv \
  rtl/wam_router_input.sv \
  rtl/wam_router_queue.sv \
  rtl/wam_router_arbiter.sv \
  rtl/wam_park_port.sv \
  rtl/wam_park_ctrl.sv \
  rtl/wam_park_wake_group.sv \
  rtl/wam_park_wake_port.sv \
  rtl/wam_park_wake.sv \
  rtl/wam_router.sv
