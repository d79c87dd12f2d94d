# ============================================================================
# handoff_upf_instance_missing.sed
# Power intent naming a clamp that does not exist
# ============================================================================

s|{u_clamp0_east/g_bit\[100\]/|{u_clamp0_east/g_bit[116]/|
