# ============================================================================
# func.sdc: wam_router functional mode
# ============================================================================

set clock_period  1000
set scan_enable   0
set collar_select 0
source constraints/wam_router/common.sdc
