# ============================================================================
# targets_tall_die.tcl: top die raised by 10%, off its 3:1 outline
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + round(1.1 * [$die dy])}]]
