# ============================================================================
# run_gates.tcl
# Stage gates on a saved stage, with an optional case
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/gates.tcl

flow_open $::env(GATE_DB) $::env(GATE_SDC)
if {[info exists ::env(GATE_CASE)] && $::env(GATE_CASE) ne ""} {
    source $::env(GATE_CASE)
}
flow_gates $::env(GATE_REPORT)
