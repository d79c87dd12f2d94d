# ============================================================================
# kittiwake_mfe.toml
# Sign-off configuration of the top
# ============================================================================

include = "signoff/kittiwake_mfe.limits.toml"
design = "design.json"

[vars]
bank_views = "build/mfe_bank/layout/views"
bank_gds   = "build/mfe_bank/layout/6_final.gds"

[files]
synth = "build/kittiwake_mfe/synth/kittiwake_mfe.v"
def   = "build/kittiwake_mfe/layout/6_final.def"
gds   = "build/kittiwake_mfe/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kittiwake_mfe/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc  = ["constraints/kittiwake_mfe/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/kittiwake_mfe/scan_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/kittiwake_mfe/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened bank
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "mfe_bank"
lef  = "$bank_views/mfe_bank.lef"
gds  = "$bank_gds"
lib  = { slow = "$bank_views/mfe_bank_slow_1p08V_125C.lib", typical = "$bank_views/mfe_bank_typ_1p20V_25C.lib", fast = "$bank_views/mfe_bank_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------------
# Port budgets in the modes that the specification leaves open
# ----------------------------------------------------------------------------
# Outside scan_shift the scan ports still time from port to first flop and
# from last flop to port, at the functional budget of the south edge.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_sw_off", "bist"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In scan_shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "req_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "rsp_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "saf_*"
modes     = ["scan_shift"]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pwr_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20
