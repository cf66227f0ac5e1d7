# ============================================================================
# place.tcl: repair, legalization and detailed placement
# ============================================================================

source flow/scripts/read_kit.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/3_1_global_place.odb

# ---------------------------------------------------------------- constraints
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use $place_dont_use]

# ---------------------------------------------------------------- scan input buffers
# The scan inputs were still open when the ports were buffered, so a chain
# that starts on a flop of this level gets its port buffer here.
if {[info exists scan_port_buffer] && $scan_port_buffer ne ""} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set scan_loads [llength [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      set iterm
    }]]
    if {$scan_loads == 0} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    regsub -all {[^0-9]} [$bterm getName] {} index
    insert_buffer -buffer_cell $scan_port_buffer -net [$net getName] -location $location \
      -buffer_name scan_input_buffer_$index -net_name scan_input_$index
    puts "scan input buffer on [$bterm getName]"
  }
}

# ---------------------------------------------------------------- electrical repair
# repair_design leaves nets under case analysis alone, so the mode ports'
# trees (scan_en to every scan flop) are built with the ports released.
unset_case_analysis [get_ports $mode_ports]
estimate_parasitics -placement
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
global_connect
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}

# ---------------------------------------------------------------- legalization
detailed_placement

# ---------------------------------------------------------------- timing repair
estimate_parasitics -placement
if {[info exists setup_vt_cells]} {
  unset_dont_use [get_lib_cells $setup_vt_cells]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
if {[info exists setup_vt_cells]} {
  set_dont_use [get_lib_cells $setup_vt_cells]
}
global_connect

# ---------------------------------------------------------------- detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/3_place_setup.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours
report_utilization $target_utilization

# ---------------------------------------------------------------- checkpoint
write_db $out_dir/3_place.odb
