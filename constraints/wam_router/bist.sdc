# ============================================================================
# bist.sdc: wam_router memory BIST mode
# ============================================================================

set clock_period  1000
set scan_enable   0
set collar_select 1
source constraints/wam_router/common.sdc
