# ============================================================================
# handoff_upf_sense_high.sed
# Power intent isolating u_bank1's east outputs on a high enable
# ============================================================================

s|\(-isolation_signal u_clamp1_east/enable\) -isolation_sense low|\1 -isolation_sense high|
