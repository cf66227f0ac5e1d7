# ============================================================================
# flat_timing_tight_bank.sdc: bank budget that feed_valid must miss
# ============================================================================

set clock_period  1000
set scan_enable   0
set collar_select 0
source constraints/wam_bank/common.sdc

# ---------------------------------------------------------------- tightened port
# 20 ps is less than any path from the router's feed register can take.
set_input_delay {*}$outside -max 20 [get_ports feed_valid]
