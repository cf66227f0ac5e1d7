# ============================================================================
# targets_wide_channel.tcl: top with u_bank1 moved 6 um to the west
# ============================================================================

# The channel between u_bank1 and the router widens by 6 um, over the
# 12 um limit. The block is fixed, so it is released to be moved.
set block [ord::get_db_block]
set bank  [$block findInst u_bank1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 6 * [$block getDbUnitsPerMicron]}] $y
