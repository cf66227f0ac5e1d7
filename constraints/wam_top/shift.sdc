# ============================================================================
# shift.sdc: wam_top scan shift mode
# ============================================================================

set core_period   5000
set fabric_period 5000
set test_select   1
set scan_enable   1
source constraints/wam_top/common.sdc
