# ============================================================================
# shift.sdc: wam_bank scan shift mode
# ============================================================================

set clock_period  5000
set scan_enable   1
set collar_select 0
source constraints/wam_bank/common.sdc
