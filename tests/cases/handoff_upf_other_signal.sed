# ============================================================================
# handoff_upf_other_signal.sed
# Power intent giving u_clamp0_east the enable of u_clamp1_east
# ============================================================================

s|-isolation_signal u_clamp0_east/enable |-isolation_signal u_clamp1_east/enable |
