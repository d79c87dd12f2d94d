# ============================================================================
# func.sdc
# Bank functional mode at 115 MHz
# ============================================================================

set bank_scan_budget 4.35
set bank_period 8.695
source constraints/mfe_bank/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is off in operation, so reset bypasses and test enables are fixed.
set_case_analysis 0 [get_ports scan_mode]
# No shift in operation, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# The macros stay on their functional ports outside BIST.
set_case_analysis 0 [get_ports bist_enable]
set bank_held_ports {scan_mode scan_en bist_enable}

source constraints/mfe_bank/interface.sdc
