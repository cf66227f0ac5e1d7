# ============================================================================
# wam_router.toml: sign-off configuration of the router and park controller
# ============================================================================

include = "signoff/wam_router.limits.toml"
design  = "designs/wam_router.json"

[files]
synth = "build/wam_router/1_synth.v"
odb   = "build/wam_router/6_final.odb"
gds   = "build/wam_router/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wam_router/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wam_router/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wam_router/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
