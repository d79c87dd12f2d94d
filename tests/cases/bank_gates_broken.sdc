# ============================================================================
# bank_gates_broken.sdc
# Bank constraints with no port budgets, one stray name
# ============================================================================

set bank_period 8.695
source constraints/mfe_bank/clock.sdc

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_enable]

# A port that the bank does not have
set_input_delay -clock clk 1.0 [get_ports dsp_missing]
