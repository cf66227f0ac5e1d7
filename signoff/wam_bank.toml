# ============================================================================
# wam_bank.toml: sign-off configuration of the watch bank
# ============================================================================

include = "signoff/wam_bank.limits.toml"
design  = "designs/wam_bank.json"

[files]
synth = "build/wam_bank/1_synth.v"
odb   = "build/wam_bank/6_final.odb"
gds   = "build/wam_bank/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wam_bank/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wam_bank/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wam_bank/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sram/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
