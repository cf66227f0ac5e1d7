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
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

# ---------------------------------------------------------------- views
set speed [dict get $corner_views $corner]
file mkdir $out_dir/views
write_timing_model -library_name ${level}_$speed -cell_name $level $out_dir/views/${level}_$speed.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
