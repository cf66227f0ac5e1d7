# ============================================================================
# targets_crossed_chains.tcl: top with bank chain 0 run on into u_bank1
# ============================================================================

# u_bank1's scan_in[0] is taken from u_bank0's scan_out[0], whose path to
# the top's scan_out[0] is cut, so one chain crosses two partitions.
set block  [ord::get_db_block]
set source [[[$block findInst u_bank0] findITerm "scan_out\[0\]"] getNet]
foreach iterm [$source getITerms] {
  if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  }
}
foreach bterm [$source getBTerms] {
  $bterm disconnect
}
set target [[$block findInst u_bank1] findITerm "scan_in\[0\]"]
$target disconnect
$target connect $source
