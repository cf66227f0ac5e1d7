# ============================================================================
# scan_shift.tcl: netlist and shift mode of a placed level
# ============================================================================

# Usage: openroad -exit scripts/scan_shift.tcl with LEVEL, DATABASE, OUT_DIR
# and BLOCK_VIEWS in the environment. Writes OUT_DIR/netlist.v and
# OUT_DIR/shift_mode.txt, which lists the shift SDC's clocks and case values.

source flow/scripts/read_kit.tcl
# The checks run beside the flow, so they keep to two threads.
set_thread_count 2
source flow/scripts/report.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ---------------------------------------------------------------- shift mode
# The SDC sets its case values through variables, so the values are taken
# from the calls themselves.
set case_values {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global case_values
  foreach object $objects {
    lappend case_values [get_full_name $object] $value
  }
  uplevel 1 [list sdc_set_case_analysis $value $objects]
}
stop_on {^\[(WARNING|ERROR) STA} {read_sdc constraints/$level/shift.sdc}
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

set channel [open $out_dir/shift_mode.txt w]
puts $channel "# Shift mode of $level from constraints/$level/shift.sdc, written by scripts/scan_shift.tcl."
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $channel [format "clock %-12s %s" [get_full_name $source] [get_property $clock period]]
  }
}
foreach {port value} $case_values {
  puts $channel [format "case  %-12s %s" $port $value]
}
close $channel

# ---------------------------------------------------------------- netlist
# Taps, fill and decaps have no function and no model of every size.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan shift: $level netlist and shift mode written to $out_dir"
