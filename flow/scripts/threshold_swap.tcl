# ============================================================================
# threshold_swap.tcl: repair by threshold swaps on a routed database
# ============================================================================

# A threshold twin (LVT, RVT or SLVT) of a cell has the same outline, pins
# and obstructions in the kit's abstracts; only its threshold layers differ.
# A swap therefore leaves every wire valid, and nothing is placed or routed
# again.

proc swap_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Each cell's master up to the threshold, place, orientation and the net on
# each of its pins.
proc swap_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] \
      [list [swap_base [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Every cell must keep its place, its orientation, its connections and its
# master up to the threshold, and no cell may come or go.
proc swap_check {before} {
  set after [swap_state]
  set faults {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name is new"
    } elseif {[dict get $before $name] ne $state} {
      lappend faults "$name: [dict get $before $name] became $state"
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name was removed"
    }
  }
  if {[llength $faults] > 0} {
    error "threshold swap: [llength $faults] cells changed more than their threshold, first [lrange $faults 0 2]"
  }
}

# The worst setup slack in ps, from a path search: after replace_cell the
# tool's running worst slack can stay stale (-508.9 ps reported against a
# worst path of +5.1 ps on run 50's router).
proc worst_setup {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "threshold swap: no setup path found"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Setup: the resizer's threshold move alone, from LVT to SLVT. Clock gates
# stay RVT, as the wrapper has them, and no other move may run: buffering,
# sizing, cloning, pin swaps and the last-gasp sizing would all change
# the routing (the last gasp sized up two cells and swapped the pins of
# three on run 50's router).
proc setup_swaps {margin} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {ICG* *_ASAP7_75t_R}]
  repair_timing -setup -sequence vt_swap -setup_margin $margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp
  sta::find_timing_cmd 1
}

# The specification caps SLVT at a share of the cells (taps left out, as in
# report_flavours).
proc slvt_check {limit_percent} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "threshold swap: %d SLVT cells of %d, %.2f%% against %.0f%%" $slvt $cells $share $limit_percent]
  if {$share > $limit_percent} {
    error "threshold swap: SLVT share [format %.2f $share]% over $limit_percent%"
  }
}

# Slew: the driver of each pin over its slew limit, and of each clock pin
# over clock_limit (ps) at clock_corner, takes its SLVT twin, for a stronger
# output on the same wire. Returns the number of swaps.
proc slew_swaps {clock_corner clock_limit rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
        lappend pins $pin
      }
    }
    foreach entry [clock_slews $clock_corner] {
      lassign $entry pin slew
      if {$slew > $clock_limit} {
        lappend pins [get_full_name $pin]
      }
    }
    set drivers {}
    foreach name [lsort -unique $pins] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $driver] == 1} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set count 0
    foreach name [lsort -unique $drivers] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if {[regexp {^ICG} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
        continue
      }
      set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
      if {[llength $twin] == 0} {
        continue
      }
      replace_cell $inst [get_property [lindex $twin 0] name]
      puts "slew swap: $name $master to [get_property [lindex $twin 0] name]"
      incr count
    }
    sta::find_timing_cmd 1
    puts "slew swaps: round $round, [llength [lsort -unique $pins]] pins over their limits, $count drivers to SLVT"
    incr swaps $count
    if {$count == 0} {
      break
    }
  }
  return $swaps
}

# Hold: a cell on a path short of the hold margin takes its RVT twin, if the
# setup slack at its output keeps setup_floor (ps). The cells nearest the
# endpoint go first. Returns the number of swaps.
proc hold_swaps {corner margin setup_floor rounds} {
  set swaps 0
  set setup_before [worst_setup]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # The paths are read out by name first, since a swap retimes the design
    # and leaves the path objects stale. A path lists its pins from the
    # endpoint back.
    set paths {}
    foreach end $ends {
      lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
    }
    set done {}
    foreach names $paths {
      foreach pin_name $names {
        # A path begins at a port, which is no pin.
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
          continue
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        # The walk ends at the path's launching register or macro: the cells
        # before it are the clock tree's.
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master] ||
            ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
          break
        }
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
          continue
        }
        if {[lsearch -exact $done $name] >= 0} {
          break
        }
        set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_R]
        if {[llength $twin] == 0} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $setup_floor} {
          continue
        }
        replace_cell $inst [get_property [lindex $twin 0] name]
        puts "hold swap: $name $master to [get_property [lindex $twin 0] name], setup slack [format %.1f $setup] ps"
        lappend done $name
        incr swaps
        break
      }
    }
    set setup_now [worst_setup]
    if {$setup_now < min($setup_before, 0.0) - 1.0} {
      error [format "hold swaps: setup fell from %.1f ps to %.1f ps in round %d" $setup_before $setup_now $round]
    }
    puts [format "hold swaps: round %d, %d endpoints under %.1f ps, %d cells to RVT" $round [llength $paths] $margin [llength $done]]
    if {[llength $done] == 0} {
      break
    }
  }
  return $swaps
}
