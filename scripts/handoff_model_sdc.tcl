# ============================================================================
# handoff_model_sdc.tcl
# Mode constraints for the block's timing models
# ============================================================================

set top     $::env(MODEL_TOP)
set mode    $::env(MODEL_MODE)
set corner  $::env(MODEL_CORNER)
set sdc     $::env(MODEL_SDC)
set step    $::env(MODEL_STEP)
set figures $::env(MODEL_FIGURES)

proc stop {what detail} {
    puts "handoff_model_sdc: FAIL $what: $detail"
    exit 2
}

# ----------------------------------------------------------------------------
# Design as sign-off times it
# ----------------------------------------------------------------------------
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $top
source scripts/handoff_ports.tcl

set stream [open $sdc]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text " " text
set lines [split $text \n]

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> clock port]} {
        dict set clock_ports $clock $port
    }
}
if {![dict size $clock_ports]} {
    stop constraints "$sdc creates no clock on a port"
}

# The second step reads the clock ports without their driving cell, so
# that an input transition can stand in for it.
set session $sdc
if {$step eq "ramp"} {
    set session [file rootname $figures]_ramp.sdc
    set stream [open $session w]
    foreach line $lines {
        if {[string match "set_driving_cell *" $line]
            && [regexp {\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port]
            && $port in [dict values $clock_ports]} {
            continue
        }
        puts $stream $line
    }
    close $stream
}
read_sdc $session
read_spef $::env(MODEL_SPEF)
lassign [port_constraints $sdc] ports references

set reference_of {}
foreach line $lines {
    if {[regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} \
             $line -> clock braced plain]} {
        dict set reference_of $clock $braced$plain
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals with sign-off's drivers
# ----------------------------------------------------------------------------
# The reference registers' arrivals, and each clock port's driver and wire
# up to the loads of its net, where the block's clock tree starts
if {$step eq "driver"} {
    set stream [open $figures w]
    foreach pin $references {
        puts $stream "reference $pin [join [lmap time [port_clock_arrival $pin] {format %.6f $time}]]"
    }
    dict for {clock port} $clock_ports {
        puts $stream "clock $clock $port [join [lmap time [port_source_arrival $port] {format %.6f $time}]]"
    }
    close $stream
    puts "handoff_model_sdc: $mode $corner arrivals of [llength $references] registers and [dict size $clock_ports] clock ports"
    exit 0
}

set arrival {}
set source {}
set stream [open $figures]
foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
        reference {dict set arrival [lindex $line 1] [lrange $line 2 3]}
        clock     {dict set source [lindex $line 1] [lrange $line 3 4]}
    }
}
close $stream

# ----------------------------------------------------------------------------
# Input transition for each clock port
# ----------------------------------------------------------------------------
# The model lumps the clock port's net into its pin, and the timer puts the
# wire of that net into a driving cell's delay, so a chip's driver on the
# pin reads the block's clock tree up to 0.1 ns later than the netlist
# does. Each clock pin therefore gets the input transition at which the
# netlist's latency from the pin to the reference register equals its
# latency behind sign-off's driver, found by bisection.
set transitions {}
dict for {clock port} $clock_ports {
    if {![dict exists $reference_of $clock]} {
        dict set transitions $port 0.0
        continue
    }
    set pin [dict get $reference_of $clock]
    if {![dict exists $arrival $pin] || ![dict exists $source $clock]} {
        stop figures "no arrival of $pin or of clock port $port in $figures"
    }
    set target [expr {[lindex [dict get $arrival $pin] 1] - [lindex [dict get $source $clock] 1]}]
    set low 0.0
    set high 1.0
    set_input_transition $low [get_ports $port]
    set floor [lindex [port_clock_arrival $pin] 1]
    if {$floor >= $target} {
        set high 0.0
    } else {
        for {set step_count 0} {$step_count < 14} {incr step_count} {
            set middle [expr {($low + $high) / 2.0}]
            set_input_transition $middle [get_ports $port]
            if {[lindex [port_clock_arrival $pin] 1] < $target} {
                set low $middle
            } else {
                set high $middle
            }
        }
    }
    set_input_transition $high [get_ports $port]
    set reached [lindex [port_clock_arrival $pin] 1]
    dict set transitions $port [format %.4f $high]
    puts [format "handoff_model_sdc: %s %s %s transition %.4f ns, latency %.4f ns against %.4f ns" \
              $mode $corner $port $high $reached $target]
}

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# A port delay counts from the clock at the block's clock pin. The
# reference register's late arrival is used for -max and its early one for
# -min, as the timer reads -reference_pin. The model's check arcs count
# from the pin at the capturing side, so an input delay takes off the
# driver's arrival of the other side.
set kept {}
set inner 0
foreach line $lines {
    if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line clause braced plain]} {
        set pin $braced$plain
        if {![regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]} {
            stop constraints "a delay without a clock: $line"
        }
        if {![dict exists $arrival $pin] || ![dict exists $source $clock]} {
            stop constraints "no arrival of $pin or of clock $clock"
        }
        if {[regexp -- {-max } $line]} {
            set other 0
            set own 1
        } elseif {[regexp -- {-min } $line]} {
            set other 1
            set own 0
        } else {
            stop constraints "a delay without -min or -max: $line"
        }
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)$} $line -> command value rest]} {
            stop constraints "unparsed delay: $line"
        }
        set latency [lindex [dict get $arrival $pin] $own]
        if {$command eq "set_input_delay"} {
            set shift [expr {$latency - [lindex [dict get $source $clock] $other]}]
        } else {
            set shift [expr {[lindex [dict get $source $clock] $own] - $latency}]
        }
        lappend kept "$command [format %.6f [expr {$value + $shift}]] [string map [list "$clause " ""] $rest]"
    } elseif {[string match "set_driving_cell *" $line]
              && [regexp {\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port]
              && [dict exists $transitions $port]} {
        lappend kept "set_input_transition [dict get $transitions $port] \[get_ports {$port}\]"
    } elseif {[string match "current_design *" $line]} {
        continue
    } elseif {[regexp {\[get_(pins|cells|nets) } $line]} {
        if {![string match set_case_analysis* $line]} {
            stop constraints "a constraint on the block's inside that the model cannot take: $line"
        }
        incr inner
    } else {
        lappend kept $line
    }
}

set stream [open $::env(MODEL_OUT) w]
puts $stream "# Written by handoff_model_sdc.tcl from [file tail $sdc] for the block's timing model"
puts $stream [join $kept \n]
close $stream
puts "handoff_model_sdc: $mode $corner [llength $ports] port delays moved to the clock pins, $inner case analyses inside the block left to the model"
