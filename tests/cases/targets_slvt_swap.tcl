# ============================================================================
# targets_slvt_swap.tcl: every other logic cell swapped to its SLVT twin
# ============================================================================

# Read after the placed database. The swap keeps each cell's footprint and
# pins, so half the logic turns SLVT.
set block    [ord::get_db_block]
set database [ord::get_db]
set turn 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    continue
  }
  set twin [$database findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr turn] % 2} {
    $inst swapMaster $twin
  }
}
