# ============================================================================
# kit.tcl: ASAP7 views, corners and cell choices
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# ---------------------------------------------------------------- flavours
# LVT comes first, so flops, clock buffers, ties and taps are LVT. RVT is
# read for the wrapper's ICGx1_ASAP7_75t_R alone, and SLVT, which the
# specification caps at 25% of the cells, is kept out of placement too
# (place_dont_use in each level's settings).
set flavours      {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

# ---------------------------------------------------------------- views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# The kit has one typical view of each SRAM, used at every corner.
set macro_masters {fakeram7_64x28 fakeram7_64x21 fakeram7_64x256 fakeram7_256x32}

proc kit_liberty {corner flavours} {
  global lib_dir flavour_names
  set files {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ---------------------------------------------------------------- cells
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# The kit's own list bars fractional drives, scan flops and clock gates.
# DFFHQx4 is barred as well because it has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ---------------------------------------------------------------- tap rule
set tap_distance 25
