# ============================================================================
# read_kit.tcl: read the kit's and the blocks' views
# ============================================================================

source flow/kit.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
if {![info exists corner]} {
  set corner SS
}
set_thread_count 4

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
# Standard cells come first, so the SDC's units are theirs (ps and fF).
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner $flavours] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
foreach view $::env(BLOCK_VIEWS) {
  if {[file extension $view] eq ".lib"} {
    read_liberty [string map [list _SS.lib _$corner.lib] $view]
  }
}
