# ============================================================================
# wam_router.tcl: floorplan and flow settings of the router
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Cells: 9,517 um2 placed with scan flops, port buffers and repair. At 52%
# they need 18,303 um2, and the directory macro takes 351 um2, so the core
# is 18,654 um2. The crossbar's wires run across the router from the SM pins
# to the bank pins, so horizontal demand grows with the width and vertical
# demand with the height. A router 188 um wide and 100 um high used 96% of
# M2 and M4 against 58% of M3 and M5 at global route, and the two balance
# near 146 by 129 um. The router therefore takes the full height of the bank
# row: a 127.44 um core (472 rows), 146.37 um wide.
set target_utilization 0.52
set die_width          148.446
set die_height         129.6
set core_margin_x      1.08
set core_margin_y      1.08
set block_sizes        {}

# ---------------------------------------------------------------- macros
# The directory stands in the south-east corner, its pins facing the park
# controller to the west. At the middle of the south edge it cut M2 to M4
# across the lower third of the router, and the crossbar's wires crowded
# over it (24,138 overflows at global route).
set macro_halo_x 2.0
set macro_halo_y 1.08
set soft_blockages {}
set directory_x  [expr {$die_width - $core_margin_x - 8.36 - 2.0}]
set macro_stacks [list \
  [list north $directory_x $core_margin_y 0.0 {
    {fakeram7_256x32 R0}
  }]]

# ---------------------------------------------------------------- pins
# SM ports on the north edge in SM order, a quarter of the edge each. Each
# side's two banks share the span that faces the banks' own feed pins (36 to
# 125 um, since router and banks stand on one row), the near bank's pins at
# the quarter of each slot and the far bank's at three quarters. On the east
# edge the span starts at 46 um, clear of the directory. Tap, BIST,
# statistics and test ports face the top logic on the south edge, west of
# the directory.
set pin_length          0.3
set pin_distance_tracks 2
set pin_follows         {}
set quarter [expr {($die_width - 4) / 4}]
set pin_groups {}
for {set sm 0} {$sm < 4} {incr sm} {
  lappend pin_groups [list top [expr {2 + $sm * $quarter}] [expr {($sm + 1) * $quarter}] {M3 M5} 0.5 sm${sm}_*]
}
lappend pin_groups \
  {left  36 125 M4 0.25 {bank1_*}} \
  {left  36 125 M4 0.75 {bank0_*}} \
  {right 46 125 M4 0.25 {bank2_*}} \
  {right 46 125 M4 0.75 {bank3_*}} \
  {bottom 2 62 {M3 M5} 0.5 {tap_*}} \
  [list bottom 64 [expr {$directory_x - 4}] {M3 M5} 0.5 {clk rst_sync_n scan_* bist_* stat_*}]

# ---------------------------------------------------------------- power grid
# As in the bank: M1 and M2 rails, M5 straps that are also the supply pins.
# Each strap's via stack down to the rails takes M3 and M4 tracks, and a
# gcell that held both stacks of a pair could not pass the crossbar's
# horizontal wires (run 46: its 8 routing markers at one VSS stack, 58 of
# the 154 gcells over capacity in that column). The VSS straps therefore
# stand halfway between the VDD straps (run 48: 95 gcells over).
set supply_pin_layers M5
set core_straps {
  {M5 0.12 2.58 5.4 0.3 POWER}
}
set core_connects {{{M1 M2}} {{M2 M5}}}
set macro_grids [list \
  [list macros $macro_masters {2.0 2.0 2.0 2.0} {{{M4 M5}}}]]

# ---------------------------------------------------------------- placement
set unbuffered_ports   {}
set mode_ports         {scan_en bist_mode}
set scan_by_clock_net  1
set scan_port_buffer   BUFx2_ASAP7_75t_L
set place_density      0.53
set place_options      {-routability_driven}
set place_dont_use     {*_ASAP7_75t_SL *_ASAP7_75t_R}
set slew_margin        20
set cap_margin         20
set setup_margin       0
set repair_tns_percent 100
# Setup repair may also take SLVT twins, which cost no area. With the
# cyclic wake order the wake ports' one-cycle loop from the last warp sent
# to the pending bits is about 800 ps of logic before any wire, and the
# buffers and upsized cells that an LVT-only repair adds to it and to the
# crossbar paths crowded the columns under the SM pins (run 66: 4,036
# buffers at global route, 239 overflows). Electrical and hold repair stay
# LVT, and the share is held to the specification's 25% at the ECO stage.
set setup_vt_cells     {*_ASAP7_75t_SL}

# ---------------------------------------------------------------- clock tree
# No clock net takes a double-width rule: global routing dropped the rule
# again net by net on the crowded crossbar, each time with a new round of
# congestion repair, and was not done after 50 minutes.
# Clock wires are estimated on M5, the layer that the tree's trunks take.
# Leaves of 10 sinks over 20 um keep the clock slew at TT under 60 ps, as in
# the bank. About 9,000 endpoints (SM and tap inputs into gated input
# registers, and shift paths) need hold delay at FF, which took 21,000
# buffers (+15% of cell area). With the kit's hold buffers (HB*xp67) it took
# 9,900 cells and +10%.
set clock_layer            M5
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     10
set clock_cluster_diameter 20
set clock_ndr              none
# The tree builder left registers on branch nets of the gated input trees
# that span up to 65 um, at up to 153.5 ps of slew at TT (run 46), so long
# leaves are split as at the top.
set clock_leaf_length      40
# The input gates stay where the tree builder puts them. Moving them up the
# tree saved few hold cells and put 110 input registers outside the 50 ps
# port-skew window once routed (runs 30 and 31).
set hold_margin            10
set hold_buffer_percent    40
set hold_cells             {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
                            */HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- routing
# The crossbar fills M2 to M5 to about 77% of their tracks at a 25%
# adjustment (run 8), so M3 to M5 keep 15% back and M2, which also takes the
# cells' pin access, 25%. Global routing stops after ten rounds of
# congestion repair and leaves what overflow remains to the detailed router.
set bottom_layer          M2
set top_layer             M5
# The tree is built for M5 wires, but left to all layers global routing put
# its nets mostly on M2 and M3, and the registers' clock arrivals spread
# from 297-327 ps (5th to 95th percentile at SS, placement estimate) to
# 322-444 ps (run 34). Clock nets therefore take M4 and M5 alone.
set clock_route_layers    {M4 M5}
# Crossbar nets of 75 to 110 um with one load reached 450 to 840 ps of slew
# on their routed wires (run 31), so a net longer than 60 um is split, once
# global routing has given its length. Split at placement, the buffers
# crowded the columns under the SM pins (run 34: 1,228 overflows at the
# first global route against 197 without).
set route_repair_options  {-max_wire_length 60}
set layer_adjustments     {{M2 0.25} {M3-M5 0.15}}
# On routed run 46, nets over 2 fF carry 14 to 18% more extracted
# capacitance than their global-route estimate, while resistance agrees
# within 4%. The kit's layer capacitances leave out most of the coupling
# between the crossbar's dense wires, and setup lost 74 ps from global
# route to sign-off, so repairs from global routing on use them scaled.
set wire_cap_scale        1.17
set congestion_iterations 10
set route_options         {-allow_congestion}
set incremental_route_options {-congestion_iterations 10 -allow_congestion}
# With one wake reason per bank the first global route leaves 172
# overflows (run 31) where it left 3,115 (run 14), so detailed routing runs
# to the tool's 64 rounds, as at the top.
set route_iterations      64

# ---------------------------------------------------------------- detailed routing
# The router's detailed route stops after 32 rounds, not the 64 above. In run
# 42 it stood at eight shorts on M2 to M4 from round 32 to round 43, and each
# stubborn-tiles round took 10 to 15 minutes. Sign-off's routing check lists
# what is left.
set route_iterations      32

# ---------------------------------------------------------------- eco
# The routed database is repaired by threshold swaps alone (eco_swap_only),
# which keep every wire. Repairs that add or move cells could not be routed
# again: the incremental global route stops on GRT-0703 here (runs 31 and
# 46), and the variant that routes every net again (eco_full_route) left
# 1,522 congested gcells after its one global route, against 105 in the
# route stage's, and 36,468 markers after four rounds of detailed routing
# (run 52); with needless port buffers left out it routed clean, but no
# repair followed its new global route, and one net of the set filter
# reached 97.4 fF and -871.5 ps (run 53). On run 50's routed database the
# swaps took setup from -61.1 ps to +5.1 ps with 239 cells to SLVT, and
# hold at FF from -0.3 ps to +4.9 ps with 196 cells to RVT (scratch trial
# on the route stage's database and the final stage's extraction).
set eco_pass                0
set eco_swap_only           1
set eco_full_route          1
# Hold swaps at FF keep 10 ps: sign-off counts the input budgets from a
# reference register 8.2 ps earlier than the flow's at FF (the tap's valid
# input in run 50: flow +4.6 ps, sign-off -3.6 ps). A cell slowed for hold
# keeps 40 ps of setup slack at its output.
set eco_swap_hold_corner    FF
set eco_swap_setup_floor    40
set eco_swap_rounds         10
# SLVT at most 25% of the cells (specification, targets).
set slvt_limit_percent      25
# As in the bank: 10 ps of setup and hold margin, clock drivers sized for
# 55 ps at TT against the 60 ps limit, and every signal wire routed again.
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
set eco_route_iterations    32

# ---------------------------------------------------------------- fill
# The clock gates and the cells swapped for hold are RVT, and the cells
# swapped for setup and slew SLVT, so their rows need fillers of both beside
# the LVT ones (the filler step stops on DPL-0050 without the SLVT ones).
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
