# ============================================================================
# routing.tcl
# Router marker count and extraction for timing
# ============================================================================

source tools/layout_hooks.tcl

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

proc flow_extract {} {
    hook_extract $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# Rings of wire in a wiring report. A ring joins one net to itself, so it is
# no open and no short.
proc flow_wiring_loops {report} {
    return [regexp -all -line {^Loop\s} $report]
}
