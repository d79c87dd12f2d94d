# ============================================================================
# mfe_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/mfe_bank.limits.toml"
design = "$bank_design"

[vars]
bank_design = "designs/mfe_bank.json"

[files]
synth = "build/mfe_bank/synth/mfe_bank.v"
def   = "build/mfe_bank/layout/6_final.def"
gds   = "build/mfe_bank/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mfe_bank/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/mfe_bank/scan_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mfe_bank/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's pipeline in the interface constraints
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first placement, and the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Bench of the bank alone
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "mfe_bank_tb"
files     = ["tests/bank/mfe_bank_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Ports without a load
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the top releases the bank's reset and bypasses its synchronizer in test mode, so nothing in the bank reads scan_mode; the port stays so that the bank keeps the pin list of the interface specification"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The GDS carries the fill, so the kit's density rules run too. A release
# leaves the kit's extra rules out at this size; every other run takes the
# full deck.
[decks]
density = true
