# ============================================================================
# handoff_upf_group_left_out.sed
# Power intent without the u_clamp1_west strategy
# ============================================================================

/^set_isolation iso_bank1_west /,/^$/d
