# ============================================================================
# wam_bank.tcl: floorplan and flow settings of the watch bank
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Cells: 2,965 um2 at the floorplan (WAYS = 4, taps included), and 12% more
# once placed with scan flops (3,889 x 0.073 um2), port buffers and repair,
# so 3,310 um2. At 54% they need 6,130 um2, and the macros take 2,154 um2,
# so the core is 8,284 um2. Its height, 127.44 um (472 rows), is the bank
# row of the top's 3:1 outline, so the core is 65.0 um wide.
set target_utilization 0.54
set die_width          67.176
set die_height         129.6
set core_margin_x      1.08
set core_margin_y      1.08
set block_sizes        {}

# ---------------------------------------------------------------- macros
# One column on the west edge, away from the router, with the 64x256 at the
# bottom and each way's tag and record macros above it. MY puts the pins,
# which are all on one edge, towards the logic.
set macro_halo_x 2.0
set macro_halo_y 1.08
set soft_blockages {}
set macro_stacks [list \
  [list north $core_margin_x $core_margin_y 0.54 {
    {fakeram7_64x256 MY}
    {fakeram7_64x28 MY} {fakeram7_64x21 MY}
    {fakeram7_64x28 MY} {fakeram7_64x21 MY}
    {fakeram7_64x28 MY} {fakeram7_64x21 MY}
    {fakeram7_64x28 MY} {fakeram7_64x21 MY}
  }]]

# ---------------------------------------------------------------- pins
# The router faces the east edge. Feeds and returns stand level with the
# tag and record macros, where the top crosses the bank on M6, at the
# quarter of each slot to meet the router's pins. The rest faces the top
# logic, lower down.
set pin_length          0.3
set pin_distance_tracks 2
set pin_follows        {}
set pin_groups {
  {right 36 125 M4 0.25 {feed_* wake_* occupancy* service_req}}
  {right 4  30  M4 0.5  {clk rst_sync_n tick scan_* bist_*}}
}

# ---------------------------------------------------------------- power grid
# M1 and M2 rails, M5 straps that are also the supply pins. M4 carries no
# straps, because one over the rails cuts their stacked vias to M5 (PDN-0179)
# and M4 takes the macros' pin escapes and the feeds. The macros' own M4
# supply bars lie under the M5 straps, which cross every macro (5.4 um pitch
# against 5.51 um for the narrowest).
set supply_pin_layers M5
set core_straps {
  {M5 0.12 0.072 5.4 0.3 POWER}
}
set core_connects {{{M1 M2}} {{M2 M5}}}
# The macro grid's halo stays inside the placement halo, so that the rows
# beside a macro keep their vias to the straps. With a 2 um halo the row
# over each tag macro lost them and dropped 1.9% on 14 um of bare rails.
set macro_grids [list \
  [list macros $macro_masters {1.0 0.5 1.0 0.5} {{{M4 M5}}}]]

# ---------------------------------------------------------------- placement
set unbuffered_ports   {}
set mode_ports         {scan_en bist_mode}
set scan_port_buffer   BUFx2_ASAP7_75t_L
set place_density      0.68
set place_options      {}
set place_dont_use     {*_ASAP7_75t_SL *_ASAP7_75t_R}
set slew_margin        20
set cap_margin         20
set setup_margin       0
set repair_tns_percent 100

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, the layer that the tree's trunks take.
# Leaves of 20 sinks over 40 um reached 132 ps of slew at TT, over the 60 ps
# limit, so leaves are half as large. No clock net takes a double-width
# rule: global routing dropped it again net by net, each time with a new
# round of congestion repair, and stalled for over 20 minutes. A leaf that
# also drove an SRAM's clock pin (25 fF) reached 66 ps at TT in run 11, so
# each SRAM has a clock buffer of its own.
set clock_layer            M5
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     10
set clock_cluster_diameter 20
set clock_ndr              none
set macro_clock_buffer     BUFx4_ASAP7_75t_L
set hold_margin            10
set hold_buffer_percent    20

# Run 16 ended with 2,535 BUFx2 hold buffers, 461 of them packed beside the
# east edge's control pins, where all its routing markers lay. The kit's
# hold buffers (HB*xp67) give more delay a cell, as in the router.
set hold_cells             {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
                            */HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- routing
# The detailed router reached its last four spacing markers on M3 by the
# 15th round and cleared none of them in the next ten, so it stops at 20.
set bottom_layer          M2
set top_layer             M5
set layer_adjustments     {{M2-M5 0.25}}
set congestion_iterations 100
set route_options         {}
set incremental_route_options {-congestion_iterations 10 -allow_congestion}
set route_iterations      20
# Repair at global route keeps 30% of slew in hand, against 20% at placement.
# A 40-load select net estimated at 264 ps there (limit 320 ps) came out at
# 320.6 ps at FF on extracted parasitics (run 70). The second -slew_margin
# on repair_design's line overrides the first.
set route_repair_options  {-slew_margin 30}

# ---------------------------------------------------------------- eco
# The routed database is repaired by threshold swaps alone, which keep every
# wire, as in the router. With the cyclic timeout order the path from the
# timeout scheduler's idle flop to the feed input register misses setup by
# 22.2 ps on extracted parasitics (run 69), after -4.1 ps at global route.
# The full repair below routes every signal wire again (40 minutes on the
# bank, see the run record of the ECO trials), so it is left unused.
set eco_pass                0
set eco_swap_only           1
set eco_swap_hold_corner    FF
set eco_swap_setup_floor    40
set eco_swap_rounds         10
# SLVT at most 25% of the cells (specification, targets).
set slvt_limit_percent      25
# Repair on the routed database runs on extracted parasitics, and only the
# nets that it touches fall back to estimates, so it keeps 10 ps each way.
# Clock slew is limited to 60 ps at TT, and clock drivers are sized for
# 55 ps, since their nets are routed again after the resize. Leaves are
# BUFx8, so a leaf can grow three sizes. The detailed router broke the
# routed nets that it read back (over a million markers in its first
# round), so every signal wire is routed again on its guides.
set eco_setup_margin        10
set eco_hold_margin         10
set eco_hold_buffer_percent 5
set eco_clock_corner        TT
set eco_clock_slew_limit    60
set eco_clock_slew          55
set eco_clock_rounds        3
set eco_clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
set eco_keep_wires          0
set eco_route_iterations    20

# ---------------------------------------------------------------- fill
# The clock gates and the cells swapped for hold are RVT, and the cells
# swapped for setup and slew SLVT, so their rows need fillers of both beside
# the LVT ones.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
