# ============================================================================
# wam_top.toml: sign-off configuration of the monitor's top
# ============================================================================

include = "signoff/wam_top.limits.toml"
design  = "designs/wam_top.json"

[files]
synth = "build/wam_top/1_synth.v"
odb   = "build/wam_top/6_final.odb"
gds   = "build/wam_top/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wam_top/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wam_top/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wam_top/shift.sdc"]

# ---------------------------------------------------------------- scan ports
# Scan ports take the SM ports' share of the period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------- hardened partitions
[[macro]]
name = "wam_bank"
lef  = "build/wam_bank/views/wam_bank.lef"
gds  = "build/wam_bank/6_final.gds"
lib  = { slow = "build/wam_bank/views/wam_bank_slow.lib", typical = "build/wam_bank/views/wam_bank_typical.lib", fast = "build/wam_bank/views/wam_bank_fast.lib" }

[[macro]]
name = "wam_router"
lef  = "build/wam_router/views/wam_router.lef"
gds  = "build/wam_router/6_final.gds"
lib  = { slow = "build/wam_router/views/wam_router_slow.lib", typical = "build/wam_router/views/wam_router_typical.lib", fast = "build/wam_router/views/wam_router_fast.lib" }

# ---------------------------------------------------------------- macros inside the partitions
[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sram/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func", "bist"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode drives the internal resets from the pins"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "wam_ahb_slave"
text   = ["default: begin"]
reason = "state holds one of the five codes of state_t, and no input leads to the other three"

[[coverage.exclude]]
module = "wam_bist_ctrl"
text   = ["default: begin"]
reason = "state holds one of the seven codes of state_t, and no input leads to the eighth"

[[coverage.exclude]]
module = "wam_bist_ctrl"
text   = ["if (cycles != '1) begin"]
reason = "a run takes at most 1,024 cycles of drain and 2,560 of March C- (interface datasheet, section 9), so BIST_CYCLES never reaches 65,535 and the saturating arm is never taken"

# Outline fixed at RTL freeze from the utilization targets
[[goal]]
figure = "die_area_um2"
max    = 72559.5
