# ============================================================================
# pdn.tcl: supply nets and power grid of one level
# ============================================================================

source flow/scripts/read_kit.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/2_1_floorplan.odb

# Each connection names two layers and, where the deck needs it, a cut pitch.
proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect layers cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers $layers
    } else {
      add_pdn_connect -grid $grid -layers $layers -cut_pitch $cut_pitch
    }
  }
}

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset first
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -starts_with $first
}
connect_layers core $core_connects

# ---------------------------------------------------------------- macro grids
# The core grid's straps run over the macros, and each macro grid adds the
# vias down to the macros' own supply pins.
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells halo connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
  connect_layers $name $connects
}

pdngen

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- checkpoint
write_db $out_dir/2_2_pdn.odb
