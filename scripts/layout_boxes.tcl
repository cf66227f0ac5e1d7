# ============================================================================
# layout_boxes.tcl: dump die, block, macro and cell outlines
# ============================================================================

# Usage: DATABASE=... BOXES=... openroad -exit scripts/layout_boxes.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out   [open $::env(BOXES) w]
set die   [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[string match wam_* [$master getName]]} {
    set kind block
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $out
