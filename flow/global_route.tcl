# ============================================================================
# global_route.tcl: global routing and repair on its parasitics
# ============================================================================

set corners {SS FF}
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/4_cts.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl

# ---------------------------------------------------------------- wire estimate
# A level may scale the kit's layer capacitances, which were fitted on
# sparser designs, to match its own extraction.
if {[info exists wire_cap_scale]} {
  set rc_file [open $kit_dir/setRC.tcl]
  set scaled {}
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
      lappend scaled $layer
    }
  }
  close $rc_file
  if {[llength $scaled] == 0} {
    error "wire estimate: no layer capacitance read from $kit_dir/setRC.tcl"
  }
  puts "wire estimate: capacitance of $scaled scaled by $wire_cap_scale"
}

set_dont_use [concat $dont_use $place_dont_use]
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}

# ---------------------------------------------------------------- layers
set clock_range $bottom_layer-$top_layer
if {[info exists clock_route_layers]} {
  set clock_range [join $clock_route_layers -]
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_range
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

# ---------------------------------------------------------------- global route
global_route -congestion_iterations $congestion_iterations {*}$route_options \
  -congestion_report_file $out_dir/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------- repair
# Each round of repair is legalized and its moved nets routed again. A level
# may limit the incremental route's rounds of congestion repair: at the
# tool's default the router's ran for over an hour, and the bank's, with no
# overflow left by the first route, ran for half an hour.
if {![info exists incremental_route_options]} {
  set incremental_route_options {}
}
estimate_parasitics -global_routing
if {![info exists route_repair_options]} {
  set route_repair_options {}
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$route_repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_route_options \
  -congestion_report_file $out_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
if {[info exists setup_vt_cells]} {
  unset_dont_use [get_lib_cells $setup_vt_cells]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
if {[info exists setup_vt_cells]} {
  set_dont_use [get_lib_cells $setup_vt_cells]
}
unset_case_analysis [get_ports $mode_ports]
if {[info exists hold_kept_nets]} {
  set_dont_touch [get_nets $hold_kept_nets]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_route_options \
  -congestion_report_file $out_dir/5_1_congestion_timing.rpt
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF > $out_dir/5_1_grt_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours
report_utilization $target_utilization

# ---------------------------------------------------------------- checkpoint
write_db $out_dir/5_1_grt.odb
