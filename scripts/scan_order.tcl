# ============================================================================
# scan_order.tcl: scan chain order file of a placed level
# ============================================================================

# Usage: openroad -exit scripts/scan_order.tcl with LEVEL, DATABASE and
# ORDER_FILE in the environment, and at the top BLOCK_ORDERS, a list of
# MASTER=FILE pairs that give the partitions' own order files. Sourced with
# scan_walk_only set, it defines the walk and returns.

# ---------------------------------------------------------------- clock roots
# A flop's clock is the port that its clock pin traces back to through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------- one stage
# Returns every scan load that a net reaches through repeaters: the SI pins
# of scan flops, the scan_in pins of blocks and the scan_out ports. Each is a
# list of kind, object and the inverters passed. Functional loads of the
# net are left out.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    if {$net eq "NULL" || [dict exists $seen [$net getId]] || [dict size $seen] > 256} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list block $iterm $inverters]
        }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst $inverters]
        }
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        set step [expr {$kind eq "INV"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inverters + $step}]]
          }
        }
      }
    }
  }
  return $loads
}

# ---------------------------------------------------------------- partition orders
# Reads a partition's order file into a dict of chain to its flops, each a
# pair of instance and clock port.
proc read_order {file} {
  set chains [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 4} {
      close $channel
      error "scan order: unreadable line in $file: $line"
    }
    lassign $line chain position instance clock
    set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $expected} {
      close $channel
      error "scan order: $file lists chain $chain out of order at position $position"
    }
    dict lappend chains $chain [list $instance $clock]
  }
  close $channel
  return $chains
}

# ---------------------------------------------------------------- walk
# Walks every chain from scan_in[i] through SI pins and the blocks' own
# chains to its port. Returns a dict of chain to its flops, each a list of
# instance, clock and region (the block instance, or the level's name for its
# own cells), and a list of faults. A chain must end on scan_out[i] and may
# pass no inverter, because the order file gives no polarity beyond the one
# inversion of each SDFH stage.
proc walk_chains {block level block_orders} {
  set chains [dict create]
  set faults {}
  set owned  [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end   ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        lappend faults "chain $index stops after [llength $flops] flops with no scan load"
        break
      }
      if {[llength $loads] > 1} {
        lappend faults "chain $index forks after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind object inverters
      if {$inverters > 0} {
        lappend faults "chain $index passes $inverters inverters after [llength $flops] flops"
      }
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "flop"} {
        set name [string map {\\ {}} [$object getName]]
        if {[dict exists $owned $name]} {
          lappend faults "chain $index loops back to $name"
          break
        }
        dict set owned $name $index
        lappend flops [list $name [clock_root [$object findITerm CLK]] $level]
        set net [[$object findITerm QN] getNet]
        continue
      }

      # A block's own chain, taken from its order file.
      set inst   [$object getInst]
      set master [[$inst getMaster] getName]
      set prefix [string map {\\ {}} [$inst getName]]
      if {![dict exists $block_orders $master]} {
        lappend faults "chain $index enters $prefix, but no order file of $master was given"
        break
      }
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
      set inner_chains [dict get $block_orders $master]
      if {![dict exists $inner_chains $inner]} {
        lappend faults "chain $index enters chain $inner of $prefix, which its order file lacks"
        break
      }
      set loop 0
      foreach flop [dict get $inner_chains $inner] {
        lassign $flop name clock
        if {[dict exists $owned $prefix/$name]} {
          set loop 1
          break
        }
        dict set owned $prefix/$name $index
        set clock_pin [$inst findITerm $clock]
        set root [expr {$clock_pin eq "NULL" ? "" : [clock_root $clock_pin]}]
        lappend flops [list $prefix/$name $root $prefix]
      }
      if {$loop} {
        lappend faults "chain $index enters $prefix chain $inner a second time"
        break
      }
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends on $end"
    }
    foreach flop $flops {
      if {[lindex $flop 1] eq ""} {
        lappend faults "chain $index: [lindex $flop 0] has no clock port"
        break
      }
    }
    dict set chains $index $flops
  }
  if {[dict size $chains] == 0} {
    lappend faults "no scan_in ports"
  }

  # Every scan flop of the level must be on a chain.
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $owned [string map {\\ {}} [$inst getName]]]} {
      incr loose
    }
  }
  if {$loose > 0} {
    lappend faults "$loose scan flops on no chain"
  }
  return [list $chains $faults]
}

proc block_orders_from_env {} {
  set orders [dict create]
  if {[info exists ::env(BLOCK_ORDERS)]} {
    foreach pair $::env(BLOCK_ORDERS) {
      lassign [split $pair =] master file
      dict set orders $master [read_order $file]
    }
  }
  return $orders
}

if {[info exists scan_walk_only]} {
  return
}

# ---------------------------------------------------------------- order file
set level      $::env(LEVEL)
set database   $::env(DATABASE)
set order_file $::env(ORDER_FILE)
read_db $database
set block [ord::get_db_block]

lassign [walk_chains $block $level [block_orders_from_env]] chains faults
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "scan order: $fault"
  }
  puts "SCAN ORDER FAIL $level: [llength $faults] faults"
  exit 1
}

set channel [open $order_file.tmp w]
puts $channel "# Scan chain order of $level, written by scripts/scan_order.tcl from $database."
puts $channel "# Chain i runs from scan_in\[i\] to scan_out\[i\], position 0 next to scan_in."
puts $channel "# Every stage is an SDFH flop, whose QN output inverts the shifted bit."
puts $channel "#"
puts $channel [format "# %-5s  %-6s  %-10s  %s" chain flops region clock]
dict for {chain flops} $chains {
  set regions [lsort -unique [lmap flop $flops {lindex $flop 2}]]
  set clocks  [lsort -unique [lmap flop $flops {lindex $flop 1}]]
  puts $channel [format "# %5d  %6d  %-10s  %s" $chain [llength $flops] [join $regions ,] [join $clocks ,]]
}
puts $channel "#"
puts $channel "# chain  position  instance  clock"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $channel "$chain $position [lindex $flop 0] [lindex $flop 1]"
    incr position
  }
}
close $channel
file rename -force $order_file.tmp $order_file

set lengths [lmap {chain flops} $chains {llength $flops}]
puts "SCAN ORDER $level: [dict size $chains] chains, [tcl::mathop::+ {*}$lengths] flops, longest [tcl::mathfunc::max {*}$lengths], written to $order_file"
