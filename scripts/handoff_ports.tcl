# ============================================================================
# handoff_ports.tcl
# Port path slacks of one timed design
# ============================================================================

# Written by the netlist read and the model read alike, so that both give the
# same figures from the same paths. A path from a port stops at its first
# register or at an output. Ends without a check (an unconstrained pin, or a
# pin where case analysis stops a bounded path) are no port paths.

proc port_is_start {end} {
    return [[[[$end path] start_path] pin] is_top_level_port]
}

proc port_is_check {end} {
    return [expr {[$end is_check] || [$end is_output_delay]}]
}

# Worst slack of the ends that the filter keeps, or INF
proc port_worst {ends filter} {
    set worst INF
    foreach end $ends {
        if {![port_is_check $end] || ![{*}$filter $end]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc port_min {args} {
    set worst INF
    foreach value $args {
        if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

proc port_format {value} {
    if {$value eq "INF"} {
        return INF
    }
    return [format %.6f $value]
}

proc port_to_register {end} {
    return [expr {![$end is_output_delay]}]
}

proc port_from_register {end} {
    return [expr {![port_is_start $end]}]
}

proc port_from_input {end} {
    return [port_is_start $end]
}

# Ends of one port. The worst end of each path group comes first, and only
# where one of those is not of the port's class (a path on to an output, or
# an end without a check) are the deeper ends searched.
proc port_ends {direction port side depth} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set filter port_to_register
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set filter port_from_register
    }
    set plain 1
    foreach end $ends {
        if {![port_is_check $end] || ![$filter $end]} {
            set plain 0
        }
    }
    if {$plain} {
        return $ends
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count $depth \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count $depth \
                      -endpoint_path_count $depth -unique_paths_to_endpoint]
    }
    if {[llength $ends] >= $depth} {
        error "handoff_ports: [get_full_name $port] has $depth or more $side ends, so a worse one may be hidden"
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# One line for each class and each port, setup (max) then hold (min). The
# port line holds the worst of every path at the port, input to output
# included.
proc port_figures {stream ports {depth 2000}} {
    set classes [dict create input_to_register {INF INF} register_to_output {INF INF} input_to_output {INF INF}]

    foreach name $ports {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set class [expr {$direction eq "input" ? "input_to_register" : "register_to_output"}]
        set filter [expr {$direction eq "input" ? "port_to_register" : "port_from_register"}]
        set line [list port $name]
        foreach side {max min} index {0 1} {
            set ends [port_ends $direction $port $side $depth]
            set old [dict get $classes $class]
            dict set classes $class [lreplace $old $index $index [port_min [lindex $old $index] [port_worst $ends $filter]]]
            lappend line [port_format [port_worst $ends port_is_check]]
        }
        puts $stream [join $line]
    }

    foreach side {max min} index {0 1} {
        set ends [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        set old [dict get $classes input_to_output]
        dict set classes input_to_output [lreplace $old $index $index [port_worst $ends port_from_input]]
    }

    dict for {class figures} $classes {
        puts $stream "class $class [port_format [lindex $figures 0]] [port_format [lindex $figures 1]]"
    }
}

# Ports that carry a delay in a written SDC, and the registers that its
# delays count from
proc port_constraints {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    regsub -all {\\\n\s*} $text " " text
    set ports {}
    set references {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]\s*$} $line -> braced plain]} {
            error "handoff_ports: unparsed delay: $line"
        }
        lappend ports $braced$plain
        if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced plain]} {
            lappend references $braced$plain
        }
    }
    return [list [lsort -unique -dictionary $ports] [lsort -unique $references]]
}

# Early and late arrival of the rising clock at a pin
proc port_clock_arrival {name} {
    sta::find_timing
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times {}
    foreach side {min max} {
        set worst ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
                set worst $time
            }
        }
        $paths finish
        if {$worst eq ""} {
            error "handoff_ports: no clock arrives at $name"
        }
        lappend times $worst
    }
    return $times
}
