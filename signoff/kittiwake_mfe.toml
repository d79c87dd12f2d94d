# ============================================================================
# kittiwake_mfe.toml
# Sign-off configuration of the top
# ============================================================================

include = "signoff/kittiwake_mfe.limits.toml"
design = "design.json"
patience = 2

[vars]
bank_views = "build/mfe_bank/layout/views"
bank_gds   = "build/mfe_bank/layout/6_final.gds"
top_layout = "build/kittiwake_mfe/layout"

[files]
synth = "build/kittiwake_mfe/synth/kittiwake_mfe.v"
def   = "$top_layout/6_final.def"
gds   = "$top_layout/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.3 outline
# ----------------------------------------------------------------------------
# Release 1.4 changes the error log's load from the RTL with every layer
# rebuilt (Kittiwake-MFE Specification, section 6.7.1). The block's abstract
# stays that of Release 1.3.
[frozen]
start  = "build/kittiwake_mfe_r13/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the releases after 1.3 keep its ports, pins and outline, so the integrator's abstract is unchanged"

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

# ----------------------------------------------------------------------------
# Ports without a load
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "req_addr[0]", "req_addr[1]", "req_addr[2]"]
reason = "the interface specification ignores APB address bits 1:0 (section 2.3) and request address bits 2:0, since every beat covers one aligned double word (section 3.1)"

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's five chains are stitched by location after the first placement, and the RTL ties their scan outputs low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack_q", "u_apb.request_q"]
reason = "request and acknowledge of the APB bridge's handshake, each through a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_ram.stage1", "u_rst_ram.stage2"]
reason = "core reset, asserted asynchronously and released through the core domain's and the RAM banks' two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_rst_apb.stage1", "u_rst_apb.stage2"]
reason = "APB reset, released through the APB domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb.u_presetn_sync.stage1"]
reason = "APB reset, whose synchronized copy clears the core side of the handshake"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.stage2"]
to     = ["u_apb.u_link_rst.stage1", "u_apb.u_link_rst.stage2"]
reason = "core reset, whose copy in the APB domain clears the bridge's acknowledge synchronizer and apb_pready at once with rst_n and is released through two apb_pclk flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_wdata_q", "u_apb.hold_word_q", "u_apb.hold_write_q"]
reason = "address, data and direction load only when an APB request starts and have no reset, so they hold from the request until the core side has dropped it, across either reset, and the core side takes them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_error_q", "u_apb.response_rdata_q"]
reason = "the response loads only with a core-side access and has no reset, so it holds from the acknowledge until the next request, across either reset, and the APB side takes it only on its synchronized acknowledge, which a core reset clears"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The GDS carries the fill, so the kit's density rules run too. A release
# leaves the kit's extra rules out at this size; every other run takes the
# full deck, which with the density rules needs more than the default time.
[decks]
density = true
