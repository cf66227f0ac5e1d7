# ============================================================================
# wam_top.mk: sources and block views of the top
# ============================================================================

RTL_wam_top := \
  rtl/wam_pkg.sv \
  rtl/wam_sync2.sv \
  rtl/wam_reset_sync.sv \
  rtl/wam_reg_sync.sv \
  rtl/wam_ahb_slave.sv \
  rtl/wam_regfile.sv \
  rtl/wam_bist_march.sv \
  rtl/wam_bist_ctrl.sv \
  rtl/wam_l2_channel.sv \
  rtl/wam_top.sv

# The partitions enter synthesis as black boxes with their netlists' ports,
# and placement as routed blocks with their abstracts and timing models.
BLOCK_NETLISTS_wam_top := $(BUILD)/wam_bank/1_synth.v $(BUILD)/wam_router/1_synth.v

BLOCK_VIEWS_wam_top := $(foreach block,wam_bank wam_router,\
  $(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/views/$(block)_slow.lib)

BLOCK_GDS_wam_top := $(BUILD)/wam_bank/6_final.gds $(BUILD)/wam_router/6_final.gds
