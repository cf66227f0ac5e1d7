# ============================================================================
# abstract.tcl: abstract and timing model of a placed partition
# ============================================================================

# One corner is loaded per session, given by CORNER, so that the model holds
# that corner's delays alone.
set corner $::env(CORNER)
source flow/scripts/read_kit.tcl
source flow/scripts/report.tcl
read_db $out_dir/3_place.odb

# ---------------------------------------------------------------- constraints
# The model is written without the ports' driving cells, which would
# otherwise be counted into every arc from the clock port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
