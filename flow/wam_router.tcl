# ============================================================================
# wam_router.tcl: floorplan and flow settings of the router
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Cells: 9,517 um2 placed with scan flops, port buffers and repair. At 52%
# they need 18,303 um2, and the directory macro takes 351 um2, so the core
# is 18,654 um2. The router stands in the bank row over a 10.8 um band of
# top logic, so the die is 118.8 um high and the core 116.64 um (432 rows)
# and 159.95 um wide. A 188 um wide, 100 um high router overflowed M2 and M4
# at global route (97% and 95% used against 72% and 45% on M3 and M5), since
# the crossbar's wires run mostly across it, so it stands as tall as the row
# allows.
set target_utilization 0.52
set die_width          162.108
set die_height         118.8
set core_margin_x      1.08
set core_margin_y      1.08
set block_sizes        {}

# ---------------------------------------------------------------- macros
# The directory stands at the middle of the south edge, away from the SM
# and bank pins, with its pins (MY) facing the park controller to the east.
set macro_halo_x 2.0
set macro_halo_y 1.08
set soft_blockages {}
set directory_x  [expr {$die_width / 2 - 4.18}]
set macro_stacks [list \
  [list north $directory_x $core_margin_y 0.0 {
    {fakeram7_256x32 MY}
  }]]

# ---------------------------------------------------------------- pins
# SM ports on the north edge in SM order, a quarter of the edge each. Each
# side's two banks share the span that faces the banks' own feed pins (36 to
# 125 um on the bank, 10.8 um lower here, since the router's top is level
# with the banks'), the near bank's pins at the quarter of each slot and the
# far bank's at three quarters. Tap, BIST, statistics and test ports face the
# top logic on the south edge, either side of the directory.
set pin_length          0.3
set pin_distance_tracks 2
set pin_follows         {}
set quarter [expr {($die_width - 4) / 4}]
set pin_groups {}
for {set sm 0} {$sm < 4} {incr sm} {
  lappend pin_groups [list top [expr {2 + $sm * $quarter}] [expr {($sm + 1) * $quarter}] {M3 M5} 0.5 sm${sm}_*]
}
lappend pin_groups \
  {left  25.2 114.2 M4 0.25 {bank1_*}} \
  {left  25.2 114.2 M4 0.75 {bank0_*}} \
  {right 25.2 114.2 M4 0.25 {bank2_*}} \
  {right 25.2 114.2 M4 0.75 {bank3_*}} \
  [list bottom 2 [expr {$directory_x - 4}] {M3 M5} 0.5 {tap_*}] \
  [list bottom [expr {$directory_x + 14}] [expr {$die_width - 2}] {M3 M5} 0.5 \
     {clk rst_sync_n scan_* bist_* stat_*}]

# ---------------------------------------------------------------- power grid
# As in the bank: M1 and M2 rails, M5 straps that are also the supply pins.
set supply_pin_layers M5
set core_straps {
  {M5 0.12 0.072 5.4 0.3 POWER}
}
set core_connects {{{M1 M2}} {{M2 M5}}}
set macro_grids [list \
  [list macros $macro_masters {2.0 2.0 2.0 2.0} {{{M4 M5}}}]]

# ---------------------------------------------------------------- placement
set unbuffered_ports   {}
set mode_ports         {scan_en bist_mode}
set place_density      0.60
set place_dont_use     {*_ASAP7_75t_SL *_ASAP7_75t_R}
set slew_margin        20
set cap_margin         20
set setup_margin       0
set repair_tns_percent 100

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, the layer that the tree's trunks take.
set clock_layer            M5
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set hold_margin            10
set hold_buffer_percent    20

# ---------------------------------------------------------------- routing
set bottom_layer      M2
set top_layer         M5
set layer_adjustments {{M2-M5 0.25}}
set route_iterations  64

# ---------------------------------------------------------------- fill
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
