# ============================================================================
# crosstalk_bank_spef_missing.tcl
# Crosstalk bound with one bank copy's parasitics left out
# ============================================================================

dict unset spef coupled u_bank2
