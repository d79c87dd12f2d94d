# ============================================================================
# handoff_read_spef_missing.tcl
# Hand-off read with the parasitics of its corner missing
# ============================================================================

set spef $::env(READ_CASE_DIR)/[file tail $spef]
file delete $spef
