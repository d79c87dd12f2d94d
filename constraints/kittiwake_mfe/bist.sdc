# ============================================================================
# bist.sdc
# Top BIST mode, every bank on its BIST ports
# ============================================================================

set core_period     8.695
set apb_period      25.0
set top_scan_budget 4.35
source constraints/kittiwake_mfe/clock.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is off while BIST runs at speed.
set_case_analysis 0 [get_ports scan_mode]
# No shift during BIST, so the engines' flops take functional data.
set_case_analysis 0 [get_ports scan_en]
# Every bank runs BIST, so every macro is on its BIST port.
set_case_analysis 1 [get_pins -of_objects [get_cells u_bist.enable_q*] -filter "direction == output"]
set top_held_ports {scan_mode scan_en}

source constraints/kittiwake_mfe/interface.sdc
