# ============================================================================
# views.tcl: abstract and timing model of a routed partition
# ============================================================================

# One corner is loaded per session, given by CORNER, so that the model holds
# that corner's delays alone.
set corners [list $::env(CORNER)]
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
read_db $out_dir/6_final.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
# The model is written without the ports' driving cells, which would
# otherwise be counted into every arc from the clock port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The top reads one model per corner in all three of its modes, so scan_en
# and bist_mode are left free here. Case analysis on them would drop the arcs
# that only shift and BIST use.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  set held {}
  foreach object $objects {
    if {[get_full_name $object] ni {scan_en bist_mode}} {
      lappend held $object
    }
  }
  if {[llength $held]} {
    uplevel 1 [list sdc_set_case_analysis $value $held]
  }
}

stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

# ---------------------------------------------------------------- views
set speed [dict get $corner_views $corner]
file mkdir $out_dir/views
write_timing_model -library_name ${level}_$speed -cell_name $level $out_dir/views/${level}_$speed.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
