# ============================================================================
# port_skew.tcl: port registers' clock arrivals against the mean
# ============================================================================

# The port budgets count from the mean clock arrival of all registers, and
# every register on a port path must lie within the port-skew window of that
# mean. Gated trees (the snoop data, the feeds) come out of the tree builder
# earlier than the mean, which the queues' entry trees set, and the ungated
# tree later, behind the builder's own delay chain.

source flow/scripts/partition_clock.tcl

# ---------------------------------------------------------------- port registers
# The clock pin of each register and macro that a port reaches through logic
# alone: forward from inputs, back from outputs. A clock gate ends a walk
# but is no port register. The ports in skip (clocks, and ports held by case
# analysis) start no walk.
proc port_clock_pins {skip} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set entry [expr {$forward ? "INPUT" : "OUTPUT"}]
    set exit  [expr {$forward ? "OUTPUT" : "INPUT"}]
    set todo [list $net]
    set seen [dict create $net 1]
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lreplace $todo end end]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne $entry} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          dict set found $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isSpecial] || [[$other getMTerm] getIoType] ne $exit} {
            continue
          }
          set next [$other getNet]
          if {$next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] ni {CLOCK POWER GROUND}} {
            dict set seen $next 1
            lappend todo $next
          }
        }
      }
    }
  }
  set pins {}
  foreach inst [dict keys $found] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pins $iterm
        break
      }
    }
  }
  return $pins
}

# The ports that start no walk: clock sources and the given mode ports.
proc port_skew_skip {mode_ports} {
  set skip $mode_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  return $skip
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------- clock tree walks
# The driving cell of a clock pin's net, or NULL at the clock port.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

# The clock cells above a clock pin, nearest first.
proc clock_cells_above {iterm} {
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [clock_driver $iterm]
    if {$inst eq "NULL"} {
      break
    }
    lappend cells $inst
    set iterm [clock_input $inst]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# The nearest clock gate above a clock pin, or "" on the ungated tree.
proc clock_gate_above {iterm} {
  foreach inst [clock_cells_above $iterm] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# ---------------------------------------------------------------- arrivals
proc port_arrivals {pins corner} {
  set arrivals [dict create]
  foreach iterm $pins {
    dict set arrivals $iterm [clock_pin_arrival [pin_name $iterm] $corner]
  }
  return $arrivals
}

proc report_port_skew {label clock pins corner} {
  set mean [mean_clock_arrival $clock $corner]
  set arrivals [port_arrivals $pins $corner]
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "port skew, %s: mean of all registers %.1f ps at %s, %d port registers from %+.1f to %+.1f ps" \
    $label $mean $corner [llength $pins] [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  return [list $mean $arrivals]
}

# ---------------------------------------------------------------- balance
# At the clock-tree stage, in rounds. A clock gate whose earliest port
# register lies more than early (ps) before the mean gets a delay buffer on
# its gated clock. The ungated tree, if its port registers' mean lies more
# than half a step after the mean, loses one buffer of the single-load chain
# that the tree builder put at its root. A leaf buffer whose port registers
# lie more than late after the mean takes its input from one level further
# up, never across a clock gate. No change may take a port register outside
# window. step is the delay of one buffer.
proc balance_port_skew {clock pins corner early late window step cell rounds} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [report_port_skew "round $round" $clock $pins $corner] mean arrivals
    set low [dict create]
    set high [dict create]
    set sum [dict create]
    set sample [dict create]
    dict for {iterm time} $arrivals {
      set gate [clock_gate_above $iterm]
      if {![dict exists $low $gate] || $time < [dict get $low $gate]} {
        dict set low $gate $time
      }
      if {![dict exists $high $gate] || $time > [dict get $high $gate]} {
        dict set high $gate $time
      }
      dict lappend sum $gate $time
      dict set sample $gate $iterm
    }
    set changes 0
    dict for {gate earliest} $low {
      set latest [dict get $high $gate]
      if {$gate eq "" || $earliest >= $mean - $early || $latest + $step >= $mean + $window} {
        continue
      }
      set output [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      lassign [[$gate findITerm GCLK] getAvgXY] found x y
      set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
      insert_delay $loads $cell ${name}_skew_$round [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      puts [format "port skew: %s from %+.1f to %+.1f ps, a delay buffer on its gated clock" \
        [$gate getName] [expr {$earliest - $mean}] [expr {$latest - $mean}]]
      incr changes
    }
    if {[dict exists $low ""]} {
      set earliest [dict get $low ""]
      set times [dict get $sum ""]
      set total 0.0
      foreach time $times {
        set total [expr {$total + $time}]
      }
      set centre [expr {$total / [llength $times]}]
      if {$centre > $mean + $step / 2.0 && $earliest - $step > $mean - $window} {
        set chain {}
        foreach inst [clock_cells_above [dict get $sample ""]] {
          set output [[$inst findITerm Y] getNet]
          if {[string match BUF* [[$inst getMaster] getName]] && [llength [$output getITerms]] == 2} {
            lappend chain $inst
          }
        }
        # The chain's first buffer keeps the clock port's load.
        if {[llength $chain] >= 2} {
          set inst [lindex $chain end-1]
          set input [[$inst findITerm A] getNet]
          set output [[$inst findITerm Y] getNet]
          foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
              $iterm disconnect
              $iterm connect $input
            }
          }
          puts [format "port skew: ungated tree centred %+.1f ps, from %+.1f ps, %s taken out of its root chain" \
            [expr {$centre - $mean}] [expr {$earliest - $mean}] [$inst getName]]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr changes
        }
      }
    }
    if {$changes == 0} {
      incr changes [raise_late_leaves $arrivals $mean $late $window $step]
    }
    if {$changes == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# The leaf step of the balance: returns the number of leaves moved.
proc raise_late_leaves {arrivals mean late window step} {
  set leaves [dict create]
  dict for {iterm time} $arrivals {
    set leaf [clock_driver $iterm]
    if {$leaf eq "NULL"} {
      continue
    }
    dict lappend leaves $leaf $time
  }
  set moved 0
  dict for {leaf times} $leaves {
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    if {$latest <= $mean + $late || $earliest - 2 * $step <= $mean - $window} {
      continue
    }
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set parent [clock_driver [$leaf findITerm A]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    set above [[$parent findITerm A] getNet]
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $above
    puts [format "port skew: leaf %s from %+.1f to %+.1f ps now driven from %s" [$leaf getName] \
      [expr {$earliest - $mean}] [expr {$latest - $mean}] [$above getName]]
    incr moved
  }
  return $moved
}
