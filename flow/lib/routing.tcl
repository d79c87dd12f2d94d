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

# The rules hold one nominal set. Sign-off times the slow corner with 12%
# more capacitance and the fast one with 12% less, so each corner of the
# timer reads a copy of the parasitics with its capacitance unit scaled. A
# session of one corner takes the scale of the view corner it writes, else
# the slow one. The copies stay in the stage's parasitics folder.
set flow_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc flow_scaled_spef {nominal scale file} {
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "extract: $nominal has no *C_UNIT of 1 PF"
    }
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
}

proc flow_extract {} {
    hook_extract $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set dir $::env(FLOW_OUT)/parasitics
    file mkdir $dir
    set corners [lmap corner [sta::corners] {$corner name}]
    if {"slow" in $corners && "fast" in $corners} {
        set nominal $dir/nominal.spef
        write_spef $nominal
        foreach corner {slow fast} {
            flow_scaled_spef $nominal [dict get $::flow_capacitance_scale $corner] $dir/$corner.spef
            read_spef -corner $corner $dir/$corner.spef
        }
    } else {
        set role slow
        if {[info exists ::env(FLOW_VIEW_CORNER)]} {
            set role [lindex [split $::env(FLOW_VIEW_CORNER) _] 0]
        }
        set nominal $dir/nominal_$role.spef
        write_spef $nominal
        flow_scaled_spef $nominal [dict get $::flow_capacitance_scale $role] $dir/$role.spef
        read_spef $dir/$role.spef
    }
    return $nominal
}

# Rings of wire in a wiring report. A ring joins one net to itself, so it is
# no open and no short.
proc flow_wiring_loops {report} {
    return [regexp -all -line {^Loop\s} $report]
}
