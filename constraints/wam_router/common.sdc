# ============================================================================
# common.sdc: wam_router clocks, derates and port budgets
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------- mode
# Scan shift and the BIST collar select are static in each mode.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $collar_select [get_ports bist_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Ports that face a partition or the top logic are flop to flop: 300 ps launch, 250 ps
# top wire, 350 ps capture, 100 ps margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sm_inputs  [get_ports {sm*_snp_* sm*_park_valid sm*_park_op* sm*_park_warp* sm*_park_space sm*_park_width sm*_park_pred* sm*_park_addr* sm*_park_value* sm*_park_timeout* sm*_wake_credit*}]
set sm_outputs [get_ports {sm*_park_ready sm*_wake_valid* sm*_wake_warp* sm*_wake_reason*}]
set inner_inputs  [get_ports {tap_* bank*_wake_* bank*_occupancy* bank*_service_req bist_hold bist_mode bist_ce bist_we bist_addr* bist_wdata bist_cmp bist_exp bist_fail_clr bist_exit rst_sync_n scan_en scan_in*}]
set inner_outputs [get_ports {bank*_feed_* bist_drained bist_fail stat_* scan_out*}]

set_input_delay  {*}$outside -max [expr {0.65 * $clock_period}] $inner_inputs
set_input_delay  {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max [expr {0.70 * $clock_period}] $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# The feeds leave their registers within 250 ps, so that the bank has 450 ps
# for the free-way update in the feed's first cycle.
set_output_delay {*}$outside -max [expr {0.75 * $clock_period}] [get_ports bank*_feed_*]

# ---------------------------------------------------------------- SM ports
# The SM pins of the top lead straight here: 400 ps outside and 100 ps of top
# wire each way.
set_input_delay  {*}$outside -max [expr {0.50 * $clock_period}] $sm_inputs
set_input_delay  {*}$outside -min 0 $sm_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] $sm_outputs
set_output_delay {*}$outside -min 0 $sm_outputs
