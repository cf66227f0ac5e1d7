# ============================================================================
# common.sdc: wam_bank clocks, derates and port budgets
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21 */fakeram7_64x256}]

# ---------------------------------------------------------------- mode
# Scan shift and the BIST collar select are static in each mode.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $collar_select [get_ports bist_mode]

# ---------------------------------------------------------------- drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Router to bank and bank to router are flop to flop: 300 ps launch, 250 ps
# top wire, 350 ps capture, 100 ps margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {0.65 * $clock_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs

# The feed updates the free-way flops in its first cycle, so it takes 450 ps
# here: the router drives it from its feed registers within 250 ps, which
# leaves 200 ps of top wire and 100 ps of margin.
set_input_delay  {*}$outside -max [expr {0.55 * $clock_period}] [get_ports feed_*]

# Scan ports lead straight to the top's scan pins: 400 ps outside and 100 ps
# of top wire each way, as for the router's SM ports.
set_input_delay  {*}$outside -max [expr {0.50 * $clock_period}] [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.70 * $clock_period}] [all_outputs]
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [all_outputs]
