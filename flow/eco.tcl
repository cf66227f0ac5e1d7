# ============================================================================
# eco.tcl: timing, slew and port repair on the routed database
# ============================================================================

set corners {SS FF TT}
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/5_2_route.odb
set block [ord::get_db_block]

# A level whose repair would cost a full detailed route of its own passes
# its routed database on unchanged.
if {[info exists eco_pass] && $eco_pass} {
  puts "eco: passed on unchanged, as the level's settings ask"
  write_db $out_dir/5_3_eco.odb
  exit
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
set clock_range $bottom_layer-$top_layer
if {[info exists clock_route_layers]} {
  set clock_range [join $clock_route_layers -]
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_range
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# ---------------------------------------------------------------- figures
# Clock slew is judged at the clock corner, against the ECO's own target.
proc clock_slews {corner} {
  set slews {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    utl::redirectStringBegin
    report_slews -scenes $corner -digits 2 $pin
    set text [utl::redirectStringEnd]
    set values [regexp -all -inline {:([0-9.]+)} $text]
    if {[llength $values] == 0} {
      error "clock slew: no figure for [get_full_name $pin] in '$text'"
    }
    set worst 0.0
    foreach {match value} $values {
      set worst [expr {max($worst, $value)}]
    }
    lappend slews [list $pin $worst]
  }
  return $slews
}

proc report_figures {stage} {
  global eco_clock_corner eco_clock_slew eco_clock_slew_limit
  puts "$stage:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::redirectStringEnd]
  set over_limit 0
  set over_target 0
  set worst 0.0
  foreach entry [clock_slews $eco_clock_corner] {
    set slew [lindex $entry 1]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $eco_clock_slew_limit} {
      incr over_limit
    }
    if {$slew > $eco_clock_slew} {
      incr over_target
    }
  }
  puts [format "slew: %d pins over their limit" [regexp -all {\(VIOLATED\)} $slew_report]]
  puts [format "clock slew at %s: worst %.1f ps, %d pins over %.0f ps, %d over %.0f ps" \
    $eco_clock_corner $worst $over_limit $eco_clock_slew_limit $over_target $eco_clock_slew]
}

report_figures "before eco"

# ---------------------------------------------------------------- threshold swaps
# A level whose repaired database could not be routed again (the router:
# see its settings) is repaired by threshold swaps alone. Its wires stay as
# routed, and the database goes on to the final stage with the route
# stage's parasitics still valid.
if {[info exists eco_swap_only] && $eco_swap_only} {
  source flow/scripts/threshold_swap.tcl
  set before [swap_state]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The global router's callback on a master swap needs its incremental
  # state open (a crash in addDirtyNet without it, run 50's router). No net
  # is routed: the state is never closed.
  global_route -start_incremental
  setup_swaps $eco_setup_margin
  report_figures "after setup swaps"
  puts "threshold swap: [slew_swaps $eco_clock_corner $eco_clock_slew $eco_swap_rounds] drivers to SLVT for slew"
  report_figures "after slew swaps"
  # Mode ports are released for hold, as in the repairs below.
  unset_case_analysis [get_ports $mode_ports]
  puts "threshold swap: [hold_swaps $eco_swap_hold_corner $eco_hold_margin $eco_swap_setup_floor $eco_swap_rounds] cells to RVT for hold"
  stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
  set_propagated_clock [all_clocks]
  # The hold swaps cost the worst setup path 9.4 ps on run 50's router, so
  # setup is swapped once more.
  sta::find_timing_cmd 1
  report_figures "after hold swaps"
  setup_swaps $eco_setup_margin
  swap_check $before
  slvt_check $slvt_limit_percent
  sta::find_timing_cmd 1
  # This session's database has lost the wires of the swapped cells' nets
  # to the open incremental state, so the swaps are listed and applied to
  # the routed database in a session of their own (apply_swaps.tcl).
  set list [open $out_dir/5_3_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
      puts $list [list $name [dict get $masters $name] $master]
    }
  }
  close $list
  set ::env(SWAP_LIST) $out_dir/5_3_eco_swaps.txt
  puts [exec openroad -threads 1 -no_init -no_splash -exit flow/scripts/apply_swaps.tcl |& grep -v {^\[INFO ODB-0227\]}]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/5_3_eco_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner FF > $out_dir/5_3_eco_hold.rpt
  report_figures "after threshold swaps, extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_flavours
  report_utilization $target_utilization
  exit
}

# A level may route every net again after the repairs, where the incremental
# global route stops on nets whose detailed wires it cannot read back
# (GRT-0703 on the router, runs 31 and 46).
set full_route [expr {[info exists eco_full_route] && $eco_full_route}]

# ---------------------------------------------------------------- placement state
# Each cell's master and place, and each net's pins, before any change.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Cells that keep their master and place are locked while the new and
# resized ones are legalized, so that the rest of the routing stays valid.
# Where every net is routed again nothing is locked, because in the router's
# full rows locked neighbours pushed new cells up to 26.7 um away (run 46).
proc legalize {} {
  global block cells_before full_route
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!$full_route && [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

if {!$full_route} {
  global_route -start_incremental
}

# ---------------------------------------------------------------- clock drivers
# A driver of a clock pin over the target takes the next size of its
# family. The pins are measured again on the same wires after each round.
proc next_size {master} {
  global eco_clock_sizes
  foreach family $eco_clock_sizes {
    set index [lsearch -exact $family $master]
    if {$index >= 0} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
  set drivers {}
  foreach entry [clock_slews $eco_clock_corner] {
    lassign $entry pin slew
    if {$slew > $eco_clock_slew} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        error "clock pin [get_full_name $pin] at $slew ps has no driving cell to resize"
      }
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set larger [next_size $master]
    if {$larger eq ""} {
      puts "clock driver $name stays $master, the largest of its family"
      continue
    }
    replace_cell [get_cells $name] $larger
    puts "clock driver $name: $master to $larger (round $round)"
  }
}

legalize

# ---------------------------------------------------------------- repair parasitics
# The estimator stops a repair on any net that changed outside one
# (EST-0104), such as the resized clock nets, and the stored guides of some
# nets reach only part of their pins (RSZ-0074). A placement estimate avoids
# both: the repairs estimate the nets that they touch from Steiner trees,
# and every other net keeps its extracted parasitics. The global router
# routes the touched nets, or every net, at the end.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# ---------------------------------------------------------------- port buffers
# An input that reaches logic with no buffer (a scan input stitched after
# buffer_ports) gets one. Ports left unbuffered on purpose are skipped. A
# hold buffer at the port counts as its buffer: taken for logic, the SM and
# tap inputs of the router got 2,418 needless buffers (run 52).
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $unbuffered_ports {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  set net [[sta::sta_to_db_port $port] getNet]
  if {$skip || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffered
    puts "port buffer on $name"
  }
}

# ---------------------------------------------------------------- repair
# Nets that hold a mode port constant are released for slew and hold, as
# in placement and global routing, so that shift and BIST paths are seen.
unset_case_analysis [get_ports $mode_ports]
if {![info exists route_repair_options]} {
  set route_repair_options {}
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$route_repair_options
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports $mode_ports]
if {[info exists hold_kept_nets]} {
  set_dont_touch [get_nets $hold_kept_nets]
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]

legalize
if {$full_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations $congestion_iterations {*}$route_options \
    -congestion_report_file $out_dir/5_3_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $out_dir/5_3_congestion.rpt
}
check_placement -verbose
check_supplies
report_figures "after repair, estimated"

# ---------------------------------------------------------------- wires to reroute
# Every net whose pins changed, or whose cells were resized or moved, must
# lose its wires. The incremental global route removes those of the nets
# that it saw change, and the rest are removed here. So are the wires of the
# route stage's markers, whose supply partners stay as they are.
set reroute [dict create]
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      set changed 1
    }
  }
  if {$changed} {
    incr changed_nets
    dict set reroute $name $net
  }
}

set marker_file $out_dir/5_2_route_drc.rpt
if {![file exists $marker_file]} {
  error "no marker report $marker_file from the route stage"
}
set report [open $marker_file]
set marker_nets {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend marker_nets $name
          dict set reroute $name $net
        }
      }
    }
  }
}
close $report
set marker_nets [lsort -unique $marker_nets]

# With nothing changed and no marker left, the routed database stands.
if {$changed_nets == 0 && [llength $marker_nets] == 0} {
  puts "eco: no cell changed and no marker to clear, so nothing is routed again"
  file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
  exit
}

# Routed nets that keep their wires are read back by this build of the
# detailed router with zero-length segments and broken connections, and
# over a million markers follow in its first round. Unless a level keeps
# them, every signal wire is removed and routed again on its guides.
if {!$eco_keep_wires} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
set removed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "reroute: $changed_nets changed nets and [llength $marker_nets] nets of the route stage's markers ($marker_nets), $removed wires removed here"

# The detailed router routes every net that has guides, over any wires that
# it has, so the nets that keep their wires lose their guides. Every net
# without wires must have guides.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets to route have no guides, first [lrange $unguided 0 4]"
}

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1

# ---------------------------------------------------------------- checks
# The database is kept with markers left, as after the route stage, for
# sign-off's routing check, which lists each one.
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations left (see $out_dir/5_3_eco_drc.rpt)"
if {$violations > 0} {
  set report [open $out_dir/5_3_eco_drc.rpt]
  set kind ""
  set sources ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      puts "eco route marker: $kind on $layer at $box, $sources"
    }
  }
  close $report
}

# ---------------------------------------------------------------- checkpoint
# The database is written ahead of extraction, which drops the detailed
# router's patches (11,589 markers at sign-off in run 39).
write_db $out_dir/5_3_eco.odb

# ---------------------------------------------------------------- reports
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF > $out_dir/5_3_eco_hold.rpt
report_figures "after eco, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours
report_utilization $target_utilization
