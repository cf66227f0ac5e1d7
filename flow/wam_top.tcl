# ============================================================================
# wam_top.tcl: floorplan and flow settings of the top
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Height: a 1.08 um margin, the 17.28 um strip, a 2.16 um channel, the 129.6
# um bank row and a 5.4 um band to the north edge make 155.52 um, so the 3:1
# die is 466.56 um wide. The band holds the SM ports' buffers over the
# router. Across, 2.16 um margins, four banks and the router leave four equal
# channels between the blocks, each under 12 um.
set target_utilization {}
set die_width          466.56
set die_height         155.52
set core_margin_x      1.08
set core_margin_y      1.08

set bank_width    67.176
set bank_height   129.6
set router_width  148.446
set router_height 129.6
set row_x         2.16
set row_y         20.52
set lower_channel 2.16
set channel       [expr {($die_width - 2 * $row_x - 4 * $bank_width - $router_width) / 4}]
set block_sizes   [dict create wam_bank [list $bank_width $bank_height] \
                               wam_router [list $router_width $router_height]]

# ---------------------------------------------------------------- macros
# bank0, bank1, router, bank2 and bank3 stand in one row, bank2 and bank3
# mirrored (MY) so that their feed pins face the router.
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_stacks [list \
  [list east $row_x $row_y $channel [list \
    {wam_bank R0} \
    {wam_bank R0} \
    {wam_router R0} \
    {wam_bank MY} \
    {wam_bank MY}]]]

# The channels between and around the blocks stay plain: soft blockages keep
# the top's own logic out of them, while repair buffers may still go there.
# Hard blockages left taps in the blocked rows, and with those rows cut
# pdngen could not repair the channels (PDN-0179). The top logic has the
# strip and the channel below the router.
set router_x   [expr {$row_x + 2 * ($bank_width + $channel)}]
set router_end [expr {$router_x + $router_width}]
set foot       [expr {$row_y - $lower_channel}]
set soft_blockages [list \
  [list 0                              $foot $row_x     $die_height] \
  [list [expr {$die_width - $row_x}]   $foot $die_width $die_height] \
  [list 0                              $foot $router_x  $row_y] \
  [list $router_end                    $foot $die_width $row_y]]
set x $row_x
foreach width [list $bank_width $bank_width $router_width $bank_width] {
  set x [expr {$x + $width}]
  lappend soft_blockages [list $x $row_y [expr {$x + $channel}] $die_height]
  set x [expr {$x + $channel}]
}

# ---------------------------------------------------------------- pins
# SM ports stand over the router's own SM pins. The L2 channel enters on the
# west edge and leaves on the east edge beside the strip, and the AHB-Lite,
# clock, reset and test pins sit at the middle of the south edge.
#
# A bank's scan ports have 100 ps from the top's pins to the bank's (400 ps
# outside, 500 ps for the bank). From the middle of the edge to bank0 took
# 159 ps after routing and to bank3 165 ps (run 56), so each bank's scan pins
# stand on the south edge below the bank's own pins, at the channel beside
# the bank.
set pin_length          0.3
set pin_distance_tracks 2
set pin_follows {
  {top u_router {sm0_* sm1_* sm2_* sm3_*}}
}
set scan_chains   58
set bank_chains   8
set bank_scan_pin [list [expr {$row_x + $bank_width}] \
                        [expr {$row_x + 2 * $bank_width + $channel}] \
                        [expr {$router_end + $channel}] \
                        [expr {$router_end + 2 * $channel + $bank_width}]]
set pin_groups {
  {left   2   27  {M4 M6} 0.5 {l2_in_*}}
  {right  2   27  {M4 M6} 0.5 {l2_out_*}}
}
set middle_ports {clk rst_n hclk hresetn ahb_* test_mode scan_en}
for {set chain [expr {4 * $bank_chains}]} {$chain < $scan_chains} {incr chain} {
  lappend middle_ports [format "scan_in\[%d\]" $chain] [format "scan_out\[%d\]" $chain]
}
lappend pin_groups [list bottom 170 305 {M5 M7} 0.5 $middle_ports]
foreach bank {0 1 2 3} x $bank_scan_pin {
  set ports {}
  for {set chain [expr {$bank * $bank_chains}]} {$chain < ($bank + 1) * $bank_chains} {incr chain} {
    lappend ports [format "scan_in\[%d\]" $chain] [format "scan_out\[%d\]" $chain]
  }
  lappend pin_groups [list bottom [expr {$x - 9}] [expr {$x + 9}] {M5 M7} 0.5 $ports]
}

# ---------------------------------------------------------------- power grid
# M1 and M2 rails for the top's own cells, M5 straps under them, and M8 and
# M9 straps over the whole die, with supply pins on M9. Over the blocks the
# M8 straps drop straight to the blocks' M5 supply pins. M6 and M7 carry no
# straps, so that the feeds to the far banks keep their tracks.
#
# Each stack from M5 to M8 lands on M6 with a shape as wide as the M8 strap,
# and the deck allows M6 0.64 um at most (M6.W.2), so the M8 straps are
# 0.544 um wide at a 5.4 um pitch, nearly the metal of 1.2 um pairs at
# 10.8 um. The offset puts one pair in the band north of the router, whose M5
# straps would otherwise join nothing above them (PDN-0179).
set supply_pin_layers M9
set core_straps {
  {M5 0.12  0.072 5.4  0.3  POWER}
  {M8 0.544 0.4  5.4  5.12 POWER}
  {M9 1.6   1.6  25.0 2.0  POWER}
}
# Cut pitches keep pdngen's via arrays at the deck's spacing: 0.078 um in the
# stacks from M5 to M8 (V6.S.1-2-3) and 0.114 um on V8.
set core_connects {
  {{M1 M2}}
  {{M2 M5}}
  {{M5 M8} {0.078 0.078}}
  {{M8 M9} {0.114 0.114}}
}
# The grid over the blocks keeps 0.5 um from them, inside the 1.08 um
# placement halo, so that the rail of the first row beside
# a block keeps its vias to the M5 straps. With the full halo, the VSS rail
# under the router had none over the router's width (run 23).
set macro_grids [list \
  [list blocks {wam_bank wam_router} {0.5 0.5 0.5 0.5} {{{M5 M8} {0.078 0.078}}}]]

# ---------------------------------------------------------------- placement
set unbuffered_ports   {}
set scan_port_buffer   BUFx2_ASAP7_75t_L
# The SM inputs' buffers drive the router's own wiring from its pins, which
# its view does not show: up to 32 fF on sm2_snp_data[115], where a BUFx2
# reached the router's first cell 59.5 ps past its budget in flat timing
# (run 27). BUFx12f cells filled 79% of the band over the router, and the
# first global route on that placement was stopped unfinished (run 29).
set port_buffer_cells {
  {sm* BUFx6f_ASAP7_75t_L}
}
set mode_ports         {scan_en test_mode}
set place_density      0.50
set place_options      {}
set place_dont_use     {*_ASAP7_75t_SL *_ASAP7_75t_R}
set slew_margin        20
set cap_margin         20
set setup_margin       0
set repair_tns_percent 100

# ---------------------------------------------------------------- clock tree
# Clock nets are routed on M4 to M7 and estimated on M4, so that the
# partitions' branches are balanced on delays near those of the routed tree.
# On M2 to M7 the register tree was routed on M2 and came 31.5 ps later at
# SS than its estimate on M7 (run 27). The trunks of bank0 and bank3 still
# take M6 and come 24 to 39 ps early (run 29).
set clock_layer            M4
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# No sink clustering: in the top's thin strip it put registers up to 220 um
# apart under one leaf buffer, up to 95 ps after the rest at SS.
set clock_cluster_size     {}
set clock_cluster_diameter {}
set clock_ndr              root_only
# Leaf nets of 50 to 68 um, driven from one end by the largest buffer, left
# 15 clock pins at 61 to 68 ps of slew at TT (run 33). Repeaters on nets
# over 40 um cured the slew but clocked 7 L2 port registers 59 ps after the
# mean (run 35), so such a leaf is split between two copies of its buffer.
set clock_leaf_length      40
# Flat timing counts the top's inputs from the mean of every register, the
# partitions' flops included, which the partition branches clock ahead of
# the top's own. An L2 input then missed hold into its tap register by
# 7.6 ps at FF with 10 ps of margin here (runs 54 to 56), and 20 ps cleared
# it (run 60).
set hold_margin            20
set hold_buffer_percent    20
set hold_cells             {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
                            */HB4xp67_ASAP7_75t_L}

# Each partition's clock pin has a branch of its own from the clock port, and
# delay buffers bring its flops to the top registers' mean arrival, averaged
# over the corners listed.
set partition_clock_driver  BUFx12_ASAP7_75t_L
set partition_delay_buffer  BUFx4_ASAP7_75t_L
set partition_clock_corners {SS FF}
set partition_clock_lead    10

# ---------------------------------------------------------------- routing
set bottom_layer          M2
set top_layer             M7
set clock_route_layers    {M4 M7}
set layer_adjustments     {{M2-M7 0.25}}
set congestion_iterations 100
set route_options         {}
set incremental_route_options {-congestion_iterations 20 -allow_congestion}
set route_iterations      64

# ---------------------------------------------------------------- eco
# The stage repairs the slew of the routed top and routes every signal wire
# again: run 40 cleared run 38's one slew pin and routed with no marker in
# about 40 minutes. Keeping the untouched nets' wires stopped the detailed
# router on a broken kept net (run 27, checkConnectivity, ahb_hsize[0]).
set eco_pass                0
# 10 ps of setup margin as in the bank, hold margin as above, and clock
# drivers sized for 55 ps at TT against the 60 ps limit.
set eco_setup_margin        10
set eco_hold_margin         20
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
set eco_route_iterations    64

# ---------------------------------------------------------------- fill
# The clock gates are RVT, so their rows need RVT fillers beside the LVT ones.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
