# ============================================================================
# all_modes.sdc
# Bank timing views covering every mode
# ============================================================================

set bank_scan_budget 4.35
set bank_period 8.695
source constraints/mfe_bank/clock.sdc

# ----------------------------------------------------------------------------
# No case analysis
# ----------------------------------------------------------------------------
# Test mode, shift and the macros' BIST ports stay free, so the views hold
# the arcs of every mode. The top's own case analysis on these pins picks
# the mode, and its other modes see the worst arc of all.
set bank_held_ports {}

source constraints/mfe_bank/interface.sdc
