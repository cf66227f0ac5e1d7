# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed level
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl with LEVEL, DATABASE and
# optionally EXTRA_SETTINGS (a Tcl file read after the level's settings) in
# the environment. Prints one line per check and FLOORPLAN PASS or FAIL.

set level    $::env(LEVEL)
set database $::env(DATABASE)
source flow/kit.tcl
source flow/$level.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- limits
# Partitions route and take supply on M1 to M5; the top routes to M7 and
# builds its grid on M8 and M9.
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$level eq "wam_top"} {
  set signal_top M7
  set supply_layers {M8 M9}
} else {
  set signal_top M5
  set supply_layers {M5}
}
set chain_limit 600

# ---------------------------------------------------------------- outline
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {$level eq "wam_top"} {
  set ratio [expr {$die_w / $die_h}]
  verdict outline [expr {abs($ratio - 3.0) <= 0.05}] [format "%.2f x %.2f um, %.3f:1" $die_w $die_h $ratio]
}

# ---------------------------------------------------------------- utilization
# Standard cells and taps over the core less the macros and blocks.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$target_utilization ne ""} {
  set low  [expr {$target_utilization - 0.08}]
  set high [expr {$target_utilization + 0.03}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% against %.0f%% (window %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# ---------------------------------------------------------------- macros
# Each macro is fixed inside the core, in the orientation that the stacks
# give its master, and no standard cell sits in its halo.
set orientations [dict create]
foreach stack $macro_stacks {
  foreach member [lindex $stack 4] {
    dict set orientations [lindex $member 0] [lindex $member 1]
  }
}
set macro_faults {}
set halos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  if {[dict exists $orientations [$master getName]]} {
    set expected [dict get $orientations [$master getName]]
    if {[$inst getOrient] ne $expected} {
      lappend macro_faults "[$inst getName] is [$inst getOrient], not $expected"
    }
  }
  lappend halos [list [$inst getName] \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 4] "; "] : "[llength $halos] macros fixed in the core, oriented as planned"}]

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo of $macro_halo_x x $macro_halo_y um"

# ---------------------------------------------------------------- pins
# Each port that a pin group names lies on that group's edge, on one of its
# layers.
set pin_faults {}
set placed_pins 0
foreach group $pin_groups {
  lassign $group side from to layers share patterns
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        incr placed_pins
        set layer [[$shape getTechLayer] getName]
        switch $side {
          top    { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
          bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
          left   { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
          right  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
        }
        if {!$on_edge} {
          lappend pin_faults "$name is not on the $side edge"
        }
        if {$layer ni $layers} {
          lappend pin_faults "$name is on $layer, not $layers"
        }
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $signal_top]} {
          lappend pin_faults "$name is above $signal_top"
        }
      }
    }
  }
}
verdict pin_sides [expr {[llength $pin_faults] == 0 && $placed_pins > 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] : "$placed_pins pin shapes on their planned edges and layers"}]

# ---------------------------------------------------------------- routing layers
# The flow's settings keep signal pins and straps within the level's layers.
set layer_faults {}
foreach layer $supply_pin_layers {
  if {$layer ni $supply_layers} {
    lappend layer_faults "supply pins on $layer"
  }
}
foreach strap $core_straps {
  set layer [lindex $strap 0]
  if {[lsearch $layer_order $layer] > [lsearch $layer_order [lindex $supply_layers end]]} {
    lappend layer_faults "straps on $layer"
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join $layer_faults "; "] : "signals to $signal_top, supply pins on $supply_pin_layers"}]

# ---------------------------------------------------------------- scan
# Every flop is a scan flop, and each chain from scan_in[i] to scan_out[i]
# holds at most 600 of them.
set plain_flops 0
set scan_flops  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name]} {
    incr plain_flops
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"

# Repair may put buffers or inverters into a chain, so the walk passes
# through them.
proc chain_step {net depth} {
  set found [list NULL {}]
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lset found 1 [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return [list $inst [lindex $found 1]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set deeper [chain_step [$output getNet] [expr {$depth + 1}]]
          if {[lindex $deeper 0] ne "NULL" || [lindex $deeper 1] ne ""} {
            return $deeper
          }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set chained 0
set chains 0
set longest 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set port ""
  set visited [dict create]
  while 1 {
    lassign [chain_step $net 0] next port
    if {$next eq "NULL"} {
      break
    }
    if {[dict exists $visited [$next getName]]} {
      lappend chain_faults "chain $index loops"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {$port ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "chain $index holds $length flops"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
verdict chains [expr {[llength $chain_faults] == 0 && $chains > 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "$chains chains, longest $longest flops, limit $chain_limit"}]

# ---------------------------------------------------------------- verdict
if {$failures == 0} {
  puts "FLOORPLAN PASS $level"
} else {
  puts "FLOORPLAN FAIL $level: $failures checks"
  exit 1
}
