# ============================================================================
# final.tcl: fill, extraction, final reports and the netlist
# ============================================================================

set corners {SS FF}
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/5_3_eco.odb

# ---------------------------------------------------------------- fill
# Decaps first, then fillers, so that every row is filled and the taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- views of the layout
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/6_final.v

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
read_spef -corner SS $out_dir/6_final.spef
read_spef -corner FF $out_dir/6_final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF > $out_dir/6_final_hold.rpt
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours
report_utilization $target_utilization
