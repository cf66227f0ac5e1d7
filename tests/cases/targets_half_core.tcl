# ============================================================================
# targets_half_core.tcl: placed partition with its core cut to the lower half
# ============================================================================

# Read after the placed database. The cells stay where they are, so
# utilization lies far over its window.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
