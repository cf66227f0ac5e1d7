# ============================================================================
# synth.tcl: Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level   $::env(LEVEL)
set out_dir [file normalize $::env(OUT_DIR)]
source flow/kit.tcl

# ---------------------------------------------------------------- libraries
# ABC maps to one LVT library merged from the kit's five views, with the
# semicolon restored that the INVBUF view leaves off its area lines. On the
# separate views ABC lost the inverter and crashed. RVT is read for the clock
# gate cell.
set logic_liberty $out_dir/1_synth_lvt.lib
set channel [open $logic_liberty w]
puts $channel "library (asap7sc7p5t_LVT_SS) \{"
foreach file [kit_liberty SS {L}] {
  set text [exec gzip -dcf $file]
  set text [string range $text [expr {[string first "\{" $text] + 1}] [expr {[string last "\}" $text] - 1}]]
  regsub -all -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text
  puts $channel $text
}
puts $channel "\}"
close $channel

foreach file [kit_liberty SS {L R}] {
  read_liberty -lib $file
}
foreach master $macro_masters {
  read_liberty -lib $lib_dir/$master.lib
}

# ---------------------------------------------------------------- read
# Hardened blocks enter as black boxes with the ports of their netlists.
foreach netlist $::env(BLOCK_NETLISTS) {
  read_verilog -lib $netlist
}
set slang_args [list --top $level --ignore-assertions]
foreach param $::env(TOP_PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# ---------------------------------------------------------------- generic
# Flattening keeps the instance path in every cell name (u_tag0.u_macro).
synth -top $level -flatten -noabc
opt_clean -purge

# ---------------------------------------------------------------- flops
# Flops are named after the register bit they hold (u_valid.valid_q[3]_reg).
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $logic_liberty -dont_use DFFHQx4*
opt -purge

# ---------------------------------------------------------------- logic
# Every level runs on the 1.0 GHz core clock. The mapping script adds three
# rounds of SOP balancing to ABC's delay mapping, which the router's deep
# wake counters need.
set clock_period_ps 1000
set abc_constraints $out_dir/1_synth_abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

set abc_args [list -script flow/scripts/abc_speed.script -D $clock_period_ps \
                -constr $abc_constraints -liberty $logic_liberty]
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
setundef -zero
abc {*}$abc_args
opt_clean -purge

# ---------------------------------------------------------------- ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

# ---------------------------------------------------------------- checks and netlist
check -assert -mapped
set stat_args {}
foreach file [kit_liberty SS {L R}] {
  lappend stat_args -liberty $file
}
foreach master $macro_masters {
  lappend stat_args -liberty $lib_dir/$master.lib
}
tee -o $out_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
