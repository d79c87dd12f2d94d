# ============================================================================
# flat_timing_bank_spef_missing.tcl
# Flat timing with one bank copy's parasitics left out
# ============================================================================

dict unset bank_spef u_bank2
