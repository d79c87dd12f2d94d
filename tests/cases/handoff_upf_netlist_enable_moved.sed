# ============================================================================
# handoff_upf_netlist_enable_moved.sed
# Netlist with one clamp of u_bank0 enabled by scan_mode
# ============================================================================

/\\u_clamp0_east\.g_bit\[100\]\.u_clamp\.u_clamp /,/;/s|\.B([^)]*)|.B(scan_mode)|
