# ============================================================================
# eco.tcl: timing repair on the routed database
# ============================================================================

set corners {SS FF}
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/5_2_route.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------- repair
# Only new and resized cells move, and only their nets are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports $mode_ports]
repair_timing -hold -hold_margin $eco_hold_margin
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- detailed route
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left"
if {$violations > 0} {
  write_db $out_dir/5_3_eco_failed.odb
  error "eco route left $violations violations (see $out_dir/5_3_eco_drc.rpt)"
}

# ---------------------------------------------------------------- checkpoint
write_db $out_dir/5_3_eco.odb
