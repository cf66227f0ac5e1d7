# ============================================================================
# read_views.tcl: read the views of several corners
# ============================================================================

source flow/kit.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# Stages from the clock tree on load the corners that they name, the first
# of which serves setup and the rest hold. Placement reads one corner alone
# through read_kit.tcl.
set corner_views {SS slow TT typical FF fast}
set corner [lindex $corners 0]

# ---------------------------------------------------------------- physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach view $::env(BLOCK_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}

# ---------------------------------------------------------------- timing views
# Standard cells come first, so the SDC's units are theirs (ps and fF). A
# block's timing view for each corner lies beside its slow one.
source $kit_dir/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -corner $view_corner]
  }
  foreach file [kit_liberty $view_corner $flavours] {
    read_liberty {*}$scene $file
  }
  foreach master $macro_masters {
    read_liberty {*}$scene $lib_dir/$master.lib
  }
  foreach view $::env(BLOCK_VIEWS) {
    if {[file extension $view] eq ".lib"} {
      read_liberty {*}$scene [string map [list _slow.lib _[dict get $corner_views $view_corner].lib] $view]
    }
  }
}
