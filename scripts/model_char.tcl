# ============================================================================
# model_char.tcl
# Port figures of the block for its timing model, at each table point
# ============================================================================
#
# Run by the open timer (OpenSTA), whose read of the hand-off netlist equals
# sign-off's port figures within 3 ps, on the hand-off netlist, parasitics
# and written constraints of one mode and corner. The plan (model_char.py)
# names the clock pins' slews and, for each port, the data slews or loads
# at which the model's tables stand. For one table column (CHAR_COLUMN) and
# every clock slew the session sets those values, with every port delay at
# 0 from its clock and no clock uncertainty, and writes the worst setup and
# hold slack of each port and transition, and the output ports' slews.
# model_char.py turns them into the model's check and clock-to-output
# tables.

set libs    $::env(CHAR_LIBS)
set netlist $::env(CHAR_NETLIST)
set spef    $::env(CHAR_SPEF)
set sdc     $::env(CHAR_SDC)
set plan    $::env(CHAR_PLAN)
set out     $::env(CHAR_OUT)
set top     $::env(CHAR_TOP)

proc stop {what detail} {
    puts "model_char: FAIL $what: $detail"
    exit 2
}

foreach file [list $netlist $spef $sdc $plan {*}$libs] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set clock_slews {}
set inputs {}
set outputs {}
set clocks {}
set stream [open $plan]
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    set words [split $line]
    switch -- [lindex $words 0] {
        clock_slews { set clock_slews [lrange $words 1 end] }
        clock       { dict set clocks [lindex $words 1] [lindex $words 2] }
        input       { dict set inputs [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]] }
        output      { dict set outputs [lindex $words 1] [list [lindex $words 2] [lrange $words 4 end] [lindex $words 3]] }
        default     { stop plan "unparsed line: $line" }
    }
}
close $stream
if {![llength $clock_slews] || ![dict size $clocks]} {
    stop plan "$plan names no clock or clock slew"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# The written constraints without their port environment: the session sets
# its own port delays, slews and loads.
set stream [open $sdc]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text " " text
set kept {}
foreach line [split $text \n] {
    if {[regexp {^set_(input_delay|output_delay|driving_cell|load|input_transition) } $line]} continue
    lappend kept $line
}
set session_sdc [file rootname $out].sdc
set stream [open $session_sdc w]
puts $stream [join $kept \n]
close $stream
sta::redirect_string_begin
set failed [catch {read_sdc $session_sdc} message]
set text [sta::redirect_string_end]
if {$failed} {
    stop constraints "$session_sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    stop constraints "$session_sdc: $line"
}
if {[catch {read_spef $spef} message]} {
    stop parasitics "$spef: $message"
}

foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
# A port that a bound alone times (a reset) keeps no port delay.
dict for {port value} $inputs {
    lassign $value clock
    if {$clock ne "-"} {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
}
dict for {port value} $outputs {
    lassign $value clock
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
proc figure {object property} {
    set value [get_property $object $property]
    if {$value eq "" || [string is alpha $value]} {
        return INF
    }
    if {abs($value) > 1e20} {
        return INF
    }
    return [format %.6f $value]
}

# One column a session: the timer keeps the parasitics that it reduced for a
# net at the load of its first reading, so a load changed later in the
# session read 25 ps off a session started with it. The clock slews, which
# change no load, are swept within the session.
set column $::env(CHAR_COLUMN)
dict for {port value} $inputs {
    set list [lindex $value 1]
    set_input_transition [lindex $list [expr {min($column, [llength $list] - 1)}]] [get_ports $port]
}
# An output's load point counts the model pin's own capacitance.
dict for {port value} $outputs {
    lassign $value clock list own
    set point [lindex $list [expr {min($column, [llength $list] - 1)}]]
    set_load -pin_load [expr {max($point - $own, 0.0)}] [get_ports $port]
}

set stream [open $out w]
set points 0
foreach clock_slew $clock_slews {
    foreach port [dict values $clocks] {
        set_input_transition $clock_slew [get_ports $port]
    }
    dict for {port value} $inputs {
        if {$column >= [llength [lindex $value 1]]} continue
        set object [get_ports $port]
        puts $stream [join [list in $port $clock_slew $column \
            [figure $object slack_max_rise] [figure $object slack_max_fall] \
            [figure $object slack_min_rise] [figure $object slack_min_fall]]]
    }
    dict for {port value} $outputs {
        if {$column >= [llength [lindex $value 1]]} continue
        set object [get_ports $port]
        puts $stream [join [list out $port $clock_slew $column \
            [figure $object slack_max_rise] [figure $object slack_max_fall] \
            [figure $object slack_min_rise] [figure $object slack_min_fall] \
            [figure $object slew_max_rise] [figure $object slew_max_fall] \
            [figure $object slew_min_rise] [figure $object slew_min_fall]]]
    }
    incr points
}
close $stream
puts "model_char: column $column, $points clock slews, [dict size $inputs] inputs, [dict size $outputs] outputs"
