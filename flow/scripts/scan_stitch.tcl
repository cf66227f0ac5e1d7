# ============================================================================
# scan_stitch.tcl: stitch the scan flops into chains by location
# ============================================================================

# The flops of each clock domain are walked in a snake over columns of
# scan_column um and cut into chains of equal length, so that each chain
# stays in one region. The chains' share of the scan_in ports follows the
# domains' flop counts. SDFH has only QN, so every stage inverts the shifted
# data.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock domains
# A flop's domain is the port that its clock pin traces back to through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $domains ""]} {
  error "scan stitch: [llength [dict get $domains {}]] flops with no clock port"
}

# A level's own chains are the scan ports that the RTL leaves open: the
# top's other ports feed its partitions' chains.
set free_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  if {[llength [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms]] == 0} {
    lappend free_chains $index
  }
}
set chain_count [llength $free_chains]
if {$chain_count == 0} {
  error "scan stitch: no open scan_in port"
}
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
}

# ---------------------------------------------------------------- chains
set chain_index 0
set clocks [dict keys $domains]
foreach clock $clocks {
  set flops [dict get $domains $clock]
  if {$clock eq [lindex $clocks end]} {
    set chains [expr {$chain_count - $chain_index}]
  } else {
    set chains [expr {max(1, round(double($chain_count) * [llength $flops] / $flop_count))}]
  }

  # With scan_by_clock_net, the flops of one clock net (a clock gate's
  # output or the ungated root) follow each other, each net's flops in their
  # own snake and the nets in the snake's order of their centres. Shift paths
  # then stay within one branch of the tree and need few hold buffers.
  set group_rank [dict create]
  if {$scan_by_clock_net} {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set group_keys {}
    dict for {name members} $groups {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set column [expr {int($sum_x / [llength $members] / ($scan_column * $dbu))}]
      set centre_y [expr {int($sum_y / [llength $members])}]
      lappend group_keys [list $column [expr {$column % 2 ? -$centre_y : $centre_y}] $name]
    }
    set rank 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group_keys]] {
      dict set group_rank [lindex $entry 2] $rank
      incr rank
    }
  }

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / ($scan_column * $dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    set group 0
    if {$scan_by_clock_net} {
      set group [dict get $group_rank [[[$flop findITerm CLK] getNet] getName]]
    }
    lappend keyed [list $group $column $height $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

  set length [expr {int(ceil(double([llength $order]) / $chains))}]
  for {set part 0} {$part < $chains} {incr part} {
    set members [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # The chain runs towards its scan output, whose timing is the tighter.
    set chain [lindex $free_chains $chain_index]
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A chain never ends on the first stage of a synchronizer.
    if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # The scan output comes from a tie cell, ahead of its port buffer if one
    # was inserted, and is moved to the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tail [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    foreach iterm [$tail getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm [$tail getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    if {[llength [$tail getITerms]] == 0 && [llength [$tail getBTerms]] == 0} {
      odb::dbNet_destroy $tail
    }

    puts [format "scan chain %2d: %4d flops on %s" $chain [llength $members] $clock]
    if {[llength $members] > $scan_chain_limit} {
      error "scan stitch: chain $chain has [llength $members] flops, over $scan_chain_limit"
    }
    if {[llength $members] > $scan_chain_plan} {
      puts "scan stitch: chain $chain is over the planned $scan_chain_plan flops"
    }
    incr chain_index
  }
}
