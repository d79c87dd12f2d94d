# ============================================================================
# handoff_upf_netlist_clamp_or.sed
# Netlist with an OR gate as the crd_return clamp of u_bank1
# ============================================================================

s|sg13g2_and2_1 \(\\u_clamp1_west\.g_bit\[0\]\.u_clamp\.u_clamp \)|sg13g2_or2_1 \1|
