# ============================================================================
# targets_macro_delay.tcl: six hold buffers ahead of every macro input
# ============================================================================

# Read after the placed database, so every path into a macro is some 200 ps
# slower than placed.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set added  0
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    $iterm disconnect
    for {set stage 0} {$stage < 6} {incr stage} {
      set cell [odb::dbInst_create $block $buffer delay_[incr added]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block delay_net_$added]
      [$cell findITerm Y] connect $net
    }
    $iterm connect $net
  }
}
puts "targets_macro_delay: $added hold buffers added"
