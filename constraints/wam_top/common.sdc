# ============================================================================
# common.sdc: wam_top clocks, derates, crossings and port budgets
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- mode
# Test mode and scan shift are static in each mode.
set_case_analysis $test_select [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# ---------------------------------------------------------------- SM ports
set sm_inputs  [get_ports {sm*_snp_* sm*_park_valid sm*_park_op* sm*_park_warp* sm*_park_space sm*_park_width sm*_park_pred* sm*_park_addr* sm*_park_value* sm*_park_timeout* sm*_wake_credit*}]
set sm_outputs [get_ports {sm*_park_ready sm*_wake_valid* sm*_wake_warp* sm*_wake_reason*}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $sm_inputs
set_input_delay  {*}$core_outside -min 0 $sm_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $sm_outputs
set_output_delay {*}$core_outside -min 0 $sm_outputs

# ---------------------------------------------------------------- L2 request channel
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports l2_in_*]
set_input_delay  {*}$core_outside -min 0 [get_ports l2_in_*]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports l2_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports l2_out_*]

# ---------------------------------------------------------------- scan ports
# Chain 54 shifts on hclk and the others on clk. Its ports are kept out of the
# clk set, since an input delay with a reference pin cannot be replaced.
set core_scan_inputs  [get_ports -filter {name != scan_in[54]} scan_in*]
set core_scan_outputs [get_ports -filter {name != scan_out[54]} scan_out*]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay  {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[54]}]
set_input_delay  {*}$fabric_outside -min 0 [get_ports {scan_in[54]}]
set_output_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[54]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[54]}]

# ---------------------------------------------------------------- AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_outside -max [expr {0.40 * $fabric_period}] $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# ---------------------------------------------------------------- resets
# Both resets are asynchronous pins that only two-flop synchronizers sample,
# so they keep a one-cycle bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ---------------------------------------------------------------- clock crossings
# Every path between clk and hclk ends in a two-flop synchronizer or in a
# register that a synchronized toggle enables while its data is held, so each
# keeps a bound of the receiving period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
