# ============================================================================
# cts.tcl: clock tree, then setup and hold repair
# ============================================================================

set corners {SS FF}
source flow/scripts/read_views.tcl
source flow/scripts/report.tcl
source flow/$level.tcl
read_db $out_dir/3_place.odb

# ---------------------------------------------------------------- constraints
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use [concat $dont_use $place_dont_use]
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net while the register
# tree is built and then join the leaf net of the nearest clock buffer.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] >= 0} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clocks [list $iterm $clock_net]
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------- partition clock pins
# At a top, the partitions' clock pins leave the net while the register tree
# is built, and get branches of their own afterwards.
if {[info exists partition_clock_driver]} {
  source flow/scripts/partition_clock.tcl
  set partition_clocks [detach_partition_clocks]
}

# ---------------------------------------------------------------- clock tree
set clustering {}
if {$clock_cluster_size ne ""} {
  set clustering [list -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter]
}
set_propagated_clock [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}$clustering -apply_ndr $clock_ndr -repair_clock_nets

# ---------------------------------------------------------------- leaf nets
# Each net of the tree below the port that drives a load other than a
# buffer, with its driver. The walk passes buffers and, if asked, clock
# gates, which otherwise count as loads.
proc clock_leaves {root through_gates} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $through_gates} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        incr loads
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
    if {$loads > 0 && $net ne $root} {
      lappend leaves [list [[$net getFirstOutput] getInst] $net]
    }
  }
  return $leaves
}

# ---------------------------------------------------------------- macro leaves
# The SRAMs join leaves of the ungated tree, so that none lands behind a
# clock gate.
set leaf_buffers [clock_leaves $clock_net 0]
foreach pair $macro_clocks {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach leaf $leaf_buffers {
    lassign $leaf buffer net
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    puts "macro clock: [[$iterm getInst] getName] stays on [$root getName]"
  } elseif {[info exists macro_clock_buffer]} {
    # An SRAM's clock pin carries as much load as 50 flops, so it gets a
    # buffer of its own beside the pin, and the leaf sees one buffer input.
    set macro [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_clock_buffer]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block ${name}_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    puts [format "macro clock: %s on %s through its own buffer, %.1f um from the leaf buffer" \
      [$macro getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  } else {
    $iterm connect $best
    puts [format "macro clock: %s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# ---------------------------------------------------------------- long leaves
# A leaf buffer that stands more than clock_leaf_length from the centre of
# its sinks moves there, since the tree builder can leave one far from them
# (run 47: 75 um, 64 ps of slew at TT behind a BUFx24). A leaf net whose
# sinks then span more than clock_leaf_length is split across its longer
# side, and a copy of its buffer, on the same input net, drives the far half
# from that half's centre. Both halves stay one level deep, so the split
# keeps the tree balanced where a repeater would delay the far sinks. Only
# registers and macros move, and leaves behind clock gates count too.
if {[info exists clock_leaf_length]} {
  set limit [expr {$clock_leaf_length * [$block getDbUnitsPerMicron]}]
  foreach leaf [clock_leaves $clock_net 1] {
    lassign $leaf buffer net
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set sinks {}
    set branches 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$sink getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        incr branches
        continue
      }
      lassign [$sink getAvgXY] found x y
      lappend sinks [list $sink $x $y]
    }
    set xs [lsort -real [lmap entry $sinks {lindex $entry 1}]]
    set ys [lsort -real [lmap entry $sinks {lindex $entry 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    lassign [[$buffer findITerm Y] getAvgXY] found bx by
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set distance [expr {abs($bx - $centre_x) + abs($by - $centre_y)}]
    if {$branches == 0 && $distance > $limit} {
      $buffer setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
      puts [format "far leaf: %s moves %.1f um to the centre of its %d sinks" [$buffer getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}] [llength $sinks]]
    }
    if {[llength $sinks] < 2 || max($width, $height) <= $limit} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    lassign [[$buffer findITerm Y] getAvgXY] found bx by
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far  [lrange $sinks $half end]
    set own [expr {$axis == 1 ? $bx : $by}]
    set low  [lindex [lindex $near 0] $axis]
    set high [lindex [lindex $far end] $axis]
    if {abs($own - $low) > abs($own - $high)} {
      lassign [list $far $near] near far
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set cx 0.0
    set cy 0.0
    foreach entry $far {
      lassign $entry sink x y
      $sink disconnect
      $sink connect $copy_net
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    $copy setLocation [expr {int($cx / [llength $far])}] [expr {int($cy / [llength $far])}]
    $copy setPlacementStatus PLACED
    puts [format "long leaf: %s spans %.1f by %.1f um, %d of its %d sinks move to %s" [$net getName] \
      [expr {$width / double([$block getDbUnitsPerMicron])}] [expr {$height / double([$block getDbUnitsPerMicron])}] \
      [llength $far] [llength $sinks] [$copy getName]]
  }
  global_connect
}
repair_clock_nets

# ---------------------------------------------------------------- partition trunk
if {[info exists partition_clock_driver]} {
  drive_partition_clocks $partition_clocks
}
detailed_placement

# ---------------------------------------------------------------- timing repair
# The SDC is read again once the tree is built, so that the port budgets
# count from the registers' mean clock arrival. Hold is repaired at the fast
# corner, with the mode ports released so that shift paths get their
# buffers too.
set ::clock_tree_built 1
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
if {[info exists setup_vt_cells]} {
  unset_dont_use [get_lib_cells $setup_vt_cells]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
if {[info exists setup_vt_cells]} {
  set_dont_use [get_lib_cells $setup_vt_cells]
}
unset_case_analysis [get_ports $mode_ports]
if {[info exists hold_kept_nets]} {
  set_dont_touch [get_nets $hold_kept_nets]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
stop_on {^\[(WARNING|ERROR) STA} {read_sdc $::env(SDC_FILE)}
set_propagated_clock [all_clocks]
global_connect
detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF > $out_dir/4_cts_hold.rpt
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours
report_utilization $target_utilization

# ---------------------------------------------------------------- checkpoint
write_db $out_dir/4_cts.odb
