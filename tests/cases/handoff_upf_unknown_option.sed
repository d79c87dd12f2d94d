# ============================================================================
# handoff_upf_unknown_option.sed
# Power intent with an option that UPF does not have
# ============================================================================

0,/-clamp_value 0 /s|-clamp_value 0 |-clamp 0 |
