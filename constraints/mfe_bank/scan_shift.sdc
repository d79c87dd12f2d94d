# ============================================================================
# scan_shift.sdc
# Bank scan shift at 25 MHz
# ============================================================================

set bank_scan_budget 12.0
set bank_period 40.0
source constraints/mfe_bank/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports scan_mode]
# Shift only, so every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]
set bank_held_ports {scan_mode scan_en}

source constraints/mfe_bank/interface.sdc
