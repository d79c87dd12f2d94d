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

# Crosstalk bound for repair. The layout is extracted again with every
# coupling kept as its own capacitor. The slow corner then counts each
# coupling twice to ground, as if every neighbour switched against the net,
# and the fast corner leaves it out, as if every neighbour switched with it.
# Repair that meets these parasitics meets timing whatever the neighbours
# do, which the sign-off extraction, with couplings folded into ground once,
# does not show. Both corners keep sign-off's capacitance scale.
set flow_coupling_factor {slow 2.0 fast 0.0}

proc flow_extract_bound {} {
    set dir $::env(FLOW_OUT)/parasitics
    file mkdir $dir
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
        -coupling_threshold 0.0
    set nominal $dir/nominal_coupled.spef
    write_spef $nominal
    set corners [lmap corner [sta::corners] {$corner name}]
    if {"slow" in $corners && "fast" in $corners} {
        foreach corner {slow fast} {
            set file $dir/${corner}_bound.spef
            flow_scaled_spef $nominal [dict get $::flow_capacitance_scale $corner] $file
            read_spef -corner $corner \
                -coupling_reduction_factor [dict get $::flow_coupling_factor $corner] $file
        }
    } else {
        # A session of one view corner takes that corner's side of the bound
        set role [lindex [split $::env(FLOW_VIEW_CORNER) _] 0]
        set file $dir/${role}_bound.spef
        flow_scaled_spef $nominal [dict get $::flow_capacitance_scale $role] $file
        read_spef -coupling_reduction_factor [dict get $::flow_coupling_factor $role] $file
    }
    return $nominal
}

# Rings of wire in a wiring report. A ring joins one net to itself, so it is
# no open and no short.
proc flow_wiring_loops {report} {
    return [regexp -all -line {^Loop\s} $report]
}

# Estimates for the nets that repair changes under the bound. Those nets
# lose their extracted parasitics and are timed from the platform's wire
# values, which hold no coupling, so each corner's capacitance is scaled as
# the bound scales the extracted nets. The resistance stays.
proc flow_bound_wire_rc {scales} {
    set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set lines [split [read $stream] "\n"]
    close $stream
    dict for {corner scale} $scales {
        foreach line $lines {
            if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)} \
                    $line -> command resistance capacitance]} {
                {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
            }
        }
    }
}
