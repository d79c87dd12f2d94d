# ============================================================================
# handoff_upf_missing.tcl
# Power intent read without its file
# ============================================================================

set upf $work_dir/[file tail $upf]
file delete $upf
