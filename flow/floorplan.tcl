# ============================================================================
# floorplan.tcl: die, macros, pins and taps of one level
# ============================================================================

source flow/scripts/read_kit.tcl
source flow/scripts/report.tcl
source flow/$level.tcl

read_verilog $out_dir/1_synth.v
link_design $level

# ---------------------------------------------------------------- die and rows
set core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
# A stack starts at its corner and grows north or east in list order. Each
# member names a master and takes that master's next instance, in the order
# of the innermost name (u_tag0 before u_tag1, whatever block holds them),
# with an orientation and an optional offset across the stack.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The settings derive the outline from the blocks' sizes, so a block whose
# abstract has another size stops the floorplan.
dict for {master size} $block_sizes {
  set view [[ord::get_db] findMaster $master]
  set actual [list [expr {[$view getWidth] / double($dbu)}] [expr {[$view getHeight] / double($dbu)}]]
  if {abs([lindex $actual 0] - [lindex $size 0]) > 0.001 || abs([lindex $actual 1] - [lindex $size 1]) > 0.001} {
    error "$master is $actual um, the settings assume $size um"
  }
}

set unplaced [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend unplaced [[$inst getMaster] getName] [$inst getName]
  }
}
dict for {master names} $unplaced {
  set keyed {}
  foreach name $names {
    lappend keyed [list [join [lreverse [split $name .]] .] $name]
  }
  dict set unplaced $master [lmap pair [lsort -dictionary -index 0 $keyed] {lindex $pair 1}]
}

foreach stack $macro_stacks {
  lassign $stack direction x y gap members
  foreach member $members {
    lassign $member master orient across
    set names [dict get $unplaced $master]
    dict set unplaced $master [lrange $names 1 end]
    set name [lindex $names 0]
    if {$across eq ""} {
      set across 0.0
    }
    if {$direction eq "north"} {
      set location [list [expr {$x + $across}] $y]
    } else {
      set location [list $x [expr {$y + $across}]]
    }
    place_macro -macro_name $name -location $location -orientation $orient
    set box [[$block findInst $name] getBBox]
    puts [format "macro %-28s %-18s %-3s at %8.3f %8.3f to %8.3f %8.3f" $name $master $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {$direction eq "north"} {
      set y [expr {[$box yMax] / double($dbu) + $gap}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $gap}]
    }
  }
}

dict for {master names} $unplaced {
  if {[llength $names] > 0} {
    error "macros left unplaced: $names"
  }
}

# ---------------------------------------------------------------- halos
# Global placement ignores the cut rows, so a hard blockage over each macro
# and its halo keeps cells out of the halo from the start.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - round($macro_halo_x * $dbu))}] \
      [expr {max([$core yMin], [$box yMin] - round($macro_halo_y * $dbu))}] \
      [expr {min([$core xMax], [$box xMax] + round($macro_halo_x * $dbu))}] \
      [expr {min([$core yMax], [$box yMax] + round($macro_halo_y * $dbu))}]
  }
}

# ---------------------------------------------------------------- channels
# Soft blockages keep global placement out of an area, and legalization may
# still put repair buffers there.
foreach area $soft_blockages {
  lassign $area x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# ---------------------------------------------------------------- taps
# Tapcell cuts the rows around every macro by its halo, and endcaps the rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- pins
# Each group spreads its ports evenly over its span of one edge, in name
# order (feed_data[0] to feed_data[255]), one slot a port, at a fraction of
# the slot. The same order and span on both sides of a partition crossing
# give straight wires at the top. Vertical layers take turns, and a pin on
# a strap layer steps clear of the straps.
set tech [ord::get_db_tech]
proc track_grid {layer direction} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        lassign [$grid getGridPatternY 0] origin count step
      }
      return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
    }
  }
  error "no $direction tracks on $layer"
}

set strap_keepouts {}
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  for {set x [expr {$core_margin_x + $offset}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend strap_keepouts [list $layer [expr {$x - 0.1}] [expr {$x + $width + 0.1}]]
    lappend strap_keepouts [list $layer [expr {$x + $width + $spacing - 0.1}] [expr {$x + 2 * $width + $spacing + 0.1}]]
  }
}

foreach group $pin_groups {
  lassign $group edge from to layers fraction patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  if {[llength $names] == 0} {
    error "pin group $patterns matches no port"
  }
  set slot [expr {double($to - $from) / [llength $names]}]
  set next [dict create]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$from + ($index + $fraction) * $slot}]
    if {$edge in {top bottom}} {
      lassign [track_grid $layer x] origin step
    } else {
      lassign [track_grid $layer y] origin step
    }
    set track [expr {round(($along - $origin) / $step)}]
    if {[dict exists $next $layer] && $track < [dict get $next $layer]} {
      set track [dict get $next $layer]
    }
    foreach keepout $strap_keepouts {
      lassign $keepout strap_layer low high
      set position [expr {$origin + $track * $step}]
      if {$strap_layer eq $layer && $edge in {top bottom} && $position > $low && $position < $high} {
        set track [expr {int(ceil(($high - $origin) / $step))}]
      }
    }
    dict set next $layer [expr {$track + $pin_distance_tracks}]
    set position [expr {$origin + $track * $step}]
    set inset [expr {$pin_length / 2.0}]
    switch $edge {
      top    { set location [list $position [expr {$die_height - $inset}]] }
      bottom { set location [list $position $inset] }
      left   { set location [list $inset $position] }
      right  { set location [list [expr {$die_width - $inset}] $position] }
    }
    if {$edge in {top bottom}} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  if {$position > $to + 1.0} {
    error "pin group $patterns runs past $to um to $position um"
  }
}

# A port that goes straight to a block's pin of the same name is placed
# level with that pin on the die edge, on the same layer.
foreach follow $pin_follows {
  lassign $follow edge inst_name patterns
  set inst [$block findInst $inst_name]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name  [get_name $port]
      set iterm [$inst findITerm $name]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set box   [$iterm getBBox]
      set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set inset [expr {$pin_length / 2.0}]
      switch $edge {
        top    { set location [list $x [expr {$die_height - $inset}]]; set size [list $width $pin_length] }
        bottom { set location [list $x $inset];                        set size [list $width $pin_length] }
        left   { set location [list $inset $y];                        set size [list $pin_length $width] }
        right  { set location [list [expr {$die_width - $inset}] $y];  set size [list $pin_length $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
  }
}

set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced_pins [$bterm getName]
  }
}
if {[llength $unplaced_pins] > 0} {
  error "ports in no pin group: [lrange $unplaced_pins 0 9]"
}

# ---------------------------------------------------------------- checkpoint
report_utilization $target_utilization
write_db $out_dir/2_1_floorplan.odb
