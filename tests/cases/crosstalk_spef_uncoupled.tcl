# ============================================================================
# crosstalk_spef_uncoupled.tcl
# Extraction with every coupling folded into ground
# ============================================================================

set coupling_threshold 1e9
