# ============================================================================
# bist_netlist.tcl: netlist and estimated SPEF of one database
# ============================================================================

source flow/scripts/read_kit.tcl
set database $::env(DATABASE)
if {![file exists $database]} {
  error "bist_netlist: no database $database"
}
read_db $database

# ---------------------------------------------------------------- netlist
# Taps, fill and decaps have no logic, so they are left out.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical_only} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $out_dir/$level.v
puts "bist_netlist: $out_dir/$level.v from $database, left out: $physical_only"

# ---------------------------------------------------------------- estimated parasitics
# The kit has one set of layer resistances and capacitances, so the file
# serves both corners.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out_dir/${level}_estimated.spef
  puts "bist_netlist: $out_dir/${level}_estimated.spef estimated from placement"
}
