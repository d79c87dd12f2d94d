# ============================================================================
# func_sw_off.sdc
# Top functional mode with VDD_SW off
# ============================================================================

set core_period     8.695
set apb_period      25.0
set top_scan_budget 4.35
source constraints/kittiwake_mfe/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is off in operation, so reset bypasses and clamp overrides are fixed.
set_case_analysis 0 [get_ports scan_mode]
# No shift in operation, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# No bank runs BIST, so every macro stays on its functional port.
set_case_analysis 0 [get_pins -of_objects [get_cells u_bist.enable_q*] -filter "direction == output"]
# VDD_SW is off, so every clamp on the outputs of u_bank0 and u_bank1 is
# held closed and cuts the paths out of those banks. The case sits on the
# clamps' enable pins, because synthesis keeps the isolation flops inverted
# and their outputs read 0 while they isolate.
set_case_analysis 0 [get_pins u_clamp*.u_clamp.u_clamp/B]
set top_held_ports {scan_mode scan_en}

source constraints/kittiwake_mfe/interface.sdc
