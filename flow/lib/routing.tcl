# ============================================================================
# routing.tcl
# Router marker count and extraction for timing
# ============================================================================

# Markers in a report of the router's checker. A missing report is an error,
# never a clean route.
proc flow_route_markers {report} {
    if {![file exists $report]} {
        error "routing: no report $report"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    return [regexp -all -line {^\s*violation type:} $text]
}

# Without -for_timing the timer keeps its estimates.
proc flow_extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
