# ============================================================================
# report.tcl: utilization and sign-in checks shared by the stages
# ============================================================================

# ---------------------------------------------------------------- utilization
# Standard-cell area, taps included, over the core area less the macros.
proc report_utilization {target} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  if {$target eq ""} {
    set goal "no target"
  } else {
    set goal [format "target %.0f%%" [expr {100.0 * $target}]]
  }
  puts [format "utilization %.1f%% (%s): %d cells of %.1f um2, core %.1f um2, macros %.1f um2" \
    [expr {100.0 * $utilization}] $goal $cells $cell_area $core_area $macro_area]
  return $utilization
}

# ---------------------------------------------------------------- checks
# Runs a command and stops the flow when its output matches the pattern, so
# that a warning such as an unmatched SDC object counts as a failure.
proc stop_on {pattern command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} result]
  set output [utl::teeStringEnd]
  if {$status} {
    error $result
  }
  if {[regexp -line $pattern $output line]} {
    error "check failed: $line"
  }
  return $result
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance must be on VDD or VSS after
# global_connect, new repair and tie cells included.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# ---------------------------------------------------------------- flavours
# Standard cells by threshold flavour, taps and macros left out.
proc report_flavours {} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr counts $flavour
      incr cells
    }
  }
  dict for {flavour count} $counts {
    puts [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
}

# ---------------------------------------------------------------- macros
# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set second [$other getBBox]
      if {[$other getName] > $name &&
          [$second xMax] > [$box xMin] && [$second xMin] < [$box xMax] &&
          [$second yMax] > [$box yMin] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed, inside the core, on grid and apart"
}

# ---------------------------------------------------------------- endpoints
# check_setup also lists an endpoint that only a set_max_delay bounds (an
# asynchronous reset into its synchronizer), although report_checks times
# it. Such an endpoint passes when it has a finite slack. Any other
# check_setup warning stops the flow.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [utl::teeStringEnd]
  set open {}
  set bounded 0
  foreach line [split $output "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      set slack [get_property [get_pins $pin] slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr bounded
      } else {
        lappend open $pin
      }
    } elseif {[regexp {[Ww]arning} $line] && ![regexp {unconstrained endpoint} $line]} {
      error "check failed: $line"
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, first [lrange $open 0 4]"
  }
  puts "endpoints: none unconstrained, $bounded bounded by path delays alone"
}
