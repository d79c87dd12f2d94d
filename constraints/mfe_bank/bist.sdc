# ============================================================================
# bist.sdc
# Bank BIST mode, macros on their BIST ports
# ============================================================================

set bank_scan_budget 4.35
set bank_period 8.695
source constraints/mfe_bank/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is off while BIST runs at speed.
set_case_analysis 0 [get_ports scan_mode]
# No shift during BIST, so the engine's flops take functional data.
set_case_analysis 0 [get_ports scan_en]
# The BIST engine owns the macros' BIST ports for the whole mode.
set_case_analysis 1 [get_ports bist_enable]
set bank_held_ports {scan_mode scan_en bist_enable}

source constraints/mfe_bank/interface.sdc
