# ============================================================================
# scan_swap.tcl: swap every flop for its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same flavour, and both put the inverted
# state on QN. The scan flop has two more pins, so odb cannot swap the master
# in place: each flop is rebuilt under its own name on its own nets. Scan
# enable joins the scan_en port, and scan inputs are left for the chains.
set block       [ord::get_db_block]
set database    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}
