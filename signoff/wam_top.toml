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
# Scan ports take the SM ports' share of the period. Chain 54 shifts on hclk,
# so its ports take that share of the hclk period.
[[timing.port]]
name       = ["scan_in[54]", "scan_out[54]"]
input_pct  = [0, 40]
output_pct = [0, 40]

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

# ---------------------------------------------------------------- unread inputs
# A transfer starts on NONSEQ or SEQ, which htrans[1] alone tells apart from
# IDLE and BUSY, and the slave passes only write data bits 15 to 0 to the
# register file.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "htrans[0] only separates NONSEQ from SEQ, and the slave takes hwdata[15:0] alone"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func", "bist"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["request_toggle_reg", "acknowledge_toggle_reg"]
reason = "register handshake toggles, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.synced_n_reg", "u_fabric_reset.synced_n_reg"]
reason = "each domain's synchronized reset, synchronized again into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["access_index[*]_reg", "access_wdata[*]_reg", "access_write_reg"]
reason = "access held stable from the request toggle until the acknowledge returns; the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["response_rdata[*]_reg"]
to     = ["ahb_hrdata[*]_reg"]
reason = "read data held stable until the acknowledge toggle has crossed; the slave takes it on the synchronized toggle"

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
