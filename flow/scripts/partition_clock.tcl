# ============================================================================
# partition_clock.tcl: partitions' clock pins apart from the register tree
# ============================================================================

# The stock tree builder drives the partitions' clock pins early by their
# views' insertion delay and pads the register tree with delay buffers
# unevenly. Here the partitions' clock pins leave the clock net while the
# register tree is built, and then get branches of their own from the clock
# port. Delay buffers at the register tree's root and in each branch bring
# every partition's flops (pin arrival plus insertion delay) to the mean
# arrival of the top's registers, as STA measures them.
#
# The error is averaged over partition_clock_corners. The partitions' trees
# slow down less from FF to SS than the top's buffer chains do. Balanced at
# SS alone, the router's flops came 20 ps late at FF, and hold repair took
# 1,332 buffers rather than 837, mostly on the SM inputs.

# ---------------------------------------------------------------- detach
# Returns the clock pins of the hardened blocks (not the SRAMs) that were on
# the clock port's net.
proc detach_partition_clocks {} {
  global macro_masters
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
        $iterm disconnect
        lappend pins $iterm
      }
    }
  }
  puts "partition clock: [llength $pins] clock pins taken off [$clock_net getName]"
  return $pins
}

# ---------------------------------------------------------------- insertion delay
# The midpoint of the rising clock-tree-path arcs (earliest and latest flop)
# of a block's view. On the bank's routed database it came within 3 ps of the
# mean register arrival at SS and 4 ps at FF, where the latest flop alone
# (the tree builder's figure) is 33 ps late.
proc view_insertion_delay {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$file: time unit is not 1ps"
  }
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> delay]} {
      error "$file: no rising ${side}_clock_tree_path arc"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc partition_insertion_delay {master corner} {
  global corner_views
  foreach view $::env(BLOCK_VIEWS) {
    if {[file tail $view] eq "${master}_slow.lib"} {
      set speed [dict get $corner_views $corner]
      return [view_insertion_delay [string map [list _slow.lib _$speed.lib] $view]]
    }
  }
  error "no timing view of $master in BLOCK_VIEWS"
}

# ---------------------------------------------------------------- arrival
# Clock arrival in ps at a pin at one corner, midway between the early and
# late rising arrivals as the port budgets count it.
proc clock_pin_arrival {pin corner} {
  worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        if {$side eq "min"} {
          lappend early [$path arrival]
        } else {
          lappend late [$path arrival]
        }
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    error "partition clock: no clock arrival at $pin at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2 * 1e12}]
}

# The partitions' flops are clocked partition_clock_lead ahead of the top's
# registers, so that an SM input, which reaches the router straight from its
# port, meets the router's hold budget without buffers at the top.

# ---------------------------------------------------------------- delay chain
proc insert_delay {loads cell name location} {
  set pins [lmap iterm $loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set net {}
  if {[llength $pins] > 1} {
    set net [list -net [[[lindex $loads 0] getNet] getName]]
  }
  insert_buffer -buffer_cell $cell {*}$net -load_pins $pins -location $location \
    -buffer_name ${name}_delay -net_name ${name}_delayed
  estimate_parasitics -placement
}

# Adds buffers ahead of the loads while their arrival stays more than half a
# buffer's delay (step, 0 where not yet known) short of the target. Returns
# the delay that the last buffer added.
proc delay_to_target {loads measure target cell name location step} {
  set arrival [{*}$measure]
  set count 0
  while {$target - $arrival > $step / 2} {
    insert_delay $loads $cell $name $location
    set previous $arrival
    set arrival [{*}$measure]
    set step [expr {$arrival - $previous}]
    incr count
    if {$step <= 0} {
      error "partition clock: a delay buffer ahead of $name added no delay"
    }
  }
  puts [format "partition clock: %s %d delay buffers, %.1f ps against %.1f ps" $name $count $arrival $target]
  return $step
}

# Mean clock arrival of the top's registers, and of a partition's flops
# (pin arrival and insertion delay), averaged over the given corners.
proc register_mean_arrival {corners} {
  set sum 0.0
  foreach corner $corners {
    set sum [expr {$sum + [mean_clock_arrival clk $corner]}]
  }
  return [expr {$sum / [llength $corners]}]
}

proc partition_flop_arrival {iterm corners} {
  set inst [$iterm getInst]
  set sum 0.0
  foreach corner $corners {
    set sum [expr {$sum + [clock_pin_arrival [$inst getName]/clk $corner] \
      + [partition_insertion_delay [[$inst getMaster] getName] $corner]}]
  }
  return [expr {$sum / [llength $corners]}]
}

# ---------------------------------------------------------------- report
proc report_partition_clocks {pins corner} {
  set skip [lmap iterm $pins {expr {"[[$iterm getInst] getName]/clk"}}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_property $pin full_name]
    if {$name ni $skip} {
      lappend arrivals [clock_pin_arrival $name $corner]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "register tree %s: %d registers, min %.1f median %.1f mean %.1f max %.1f ps" $corner \
    $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] \
    [mean_clock_arrival clk $corner] [lindex $arrivals end]]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set pin [$inst getName]/clk
    set delay [partition_insertion_delay [[$inst getMaster] getName] $corner]
    set arrival [clock_pin_arrival $pin $corner]
    puts [format "partition %-9s %s: pin %6.1f + insertion %6.1f = %6.1f ps" [$inst getName] $corner \
      $arrival $delay [expr {$arrival + $delay}]]
  }
}

# ---------------------------------------------------------------- drive
# A clock buffer on a new net of the given name, placed at x y (dbu).
proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each partition has a branch of its own from the clock port: a trunk buffer
# beside the port and a driver beside the clock pin, just outside the
# block's halo. The partition with the deepest tree is thus reached as early
# as the port allows, and the others wait in their own delay chains.
proc drive_partition_clocks {pins} {
  global partition_clock_driver partition_delay_buffer partition_clock_corners corners
  global partition_clock_lead
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set port  [$block findBTerm clk]
  set clock_net [$port getNet]

  set register_roots {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend register_roots $iterm
    }
  }
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax]) + $dbu}]
  set root_location [list [expr {$port_x / $dbu}] [expr {$port_y / $dbu}]]

  # partition branches
  set offset [expr {3.0 * $dbu}]
  set drivers {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $offset}] $y] \
      [expr {abs($x - [$box xMax])}] [list [expr {[$box xMax] + $offset}] $y] \
      [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - $offset}]] \
      [expr {abs($y - [$box yMax])}] [list $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] driver_x driver_y
    set trunk [add_clock_buffer $partition_clock_driver clk_trunk_$name $clock_net $port_x $port_y]
    set driver [add_clock_buffer $partition_clock_driver clk_$name \
      [[$trunk findITerm Y] getNet] $driver_x $driver_y]
    $iterm connect [[$driver findITerm Y] getNet]
    lappend drivers $iterm [$driver findITerm A] [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]]
  }

  # A first delay buffer ahead of the register tree fixes the clock port's
  # load before anything is measured.
  estimate_parasitics -placement
  insert_delay $register_roots $partition_delay_buffer clk_registers $root_location

  # balance
  set latest 0.0
  foreach {iterm input location} $drivers {
    set latest [expr {max($latest, [partition_flop_arrival $iterm $partition_clock_corners])}]
  }
  set step [delay_to_target $register_roots [list register_mean_arrival $partition_clock_corners] \
    [expr {$latest + $partition_clock_lead}] $partition_delay_buffer clk_registers $root_location 0.0]
  set target [expr {[register_mean_arrival $partition_clock_corners] - $partition_clock_lead}]
  foreach {iterm input location} $drivers {
    delay_to_target [list $input] [list partition_flop_arrival $iterm $partition_clock_corners] \
      $target $partition_delay_buffer clk_[[$iterm getInst] getName] $location $step
  }

  foreach corner $corners {
    report_partition_clocks $pins $corner
  }
}
