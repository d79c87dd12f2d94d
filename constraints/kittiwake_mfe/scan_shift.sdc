# ============================================================================
# scan_shift.sdc
# Top scan shift at 25 MHz on both clocks
# ============================================================================

set core_period     40.0
set apb_period      40.0
set top_scan_budget 12.0
source constraints/kittiwake_mfe/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode bypasses the reset synchronizers and opens the clamps.
set_case_analysis 1 [get_ports scan_mode]
# Shift only, so every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes both resets straight to every flop's reset pin, and the
# integration notes require them high while shifting, so no shift path
# starts at a reset port.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]
set top_held_ports {scan_mode scan_en rst_n apb_presetn}

source constraints/kittiwake_mfe/interface.sdc
