# ============================================================================
# wire_caps.tcl: global-route parasitic estimate written as SPEF
# ============================================================================

set corners {SS}
source flow/scripts/read_views.tcl
source flow/$level.tcl
read_db $out_dir/5_1_grt.odb

# ---------------------------------------------------------------- estimate
# The kit's layer values alone, as the flow had them before any level
# scaled them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set clock_range $bottom_layer-$top_layer
if {[info exists clock_route_layers]} {
  set clock_range [join $clock_route_layers -]
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_range
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
estimate_parasitics -global_routing -spef_file $::env(WIRE_CAPS_SPEF)
report_worst_slack -max -digits 1
