# ============================================================================
# targets_crowded_channel.tcl: top with a scan flop placed in a channel
# ============================================================================

# The first scan flop of the top moves into the channel east of u_bank0,
# under a name that the check's list of channel cells shows.
set block [ord::get_db_block]
set bank  [[$block findInst u_bank0] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst rename crowded_channel_flop
    $inst setLocation [expr {[$bank xMax] + 1000}] [expr {([$bank yMin] + [$bank yMax]) / 2}]
    break
  }
}
