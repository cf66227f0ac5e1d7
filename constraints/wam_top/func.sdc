# ============================================================================
# func.sdc: wam_top functional mode
# ============================================================================

set core_period   1000
set fabric_period 2500
set test_select   0
set scan_enable   0
source constraints/wam_top/common.sdc
