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

# The second step reads the clock ports without their driving cell.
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
if {$step eq "driver"} {
    set stream [open $figures w]
    foreach pin $references {
        puts $stream "reference $pin [join [lmap time [port_clock_arrival $pin] {format %.6f $time}]]"
    }
    close $stream
    puts "handoff_model_sdc: $mode $corner arrivals of [llength $references] registers"
    exit 0
}

set arrival {}
set source {}
set stream [open $figures]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "reference"} {
        dict set arrival [lindex $line 1] [lrange $line 2 3]
    }
}
close $stream

# ----------------------------------------------------------------------------
# Clock pins driven ideally
# ----------------------------------------------------------------------------
# The model lumps a clock port's net into its pin, and the timer puts the
# wire of that net into a driving cell's delay, so sign-off's driver cannot
# be carried over to the model's pin. The pins take an ideal clock instead,
# and the part of the reference register's arrival that the block's tree
# does not give from an ideal pin counts as the clock's arrival at the pin.
dict for {clock port} $clock_ports {
    set_input_transition 0.0 [get_ports $port]
}
dict for {clock port} $clock_ports {
    if {![dict exists $reference_of $clock]} {
        continue
    }
    set pin [dict get $reference_of $clock]
    if {![dict exists $arrival $pin]} {
        stop figures "no arrival of $pin in $figures"
    }
    lassign [dict get $arrival $pin] early late
    lassign [port_clock_arrival $pin] tree_early tree_late
    dict set source $clock [list [expr {$early - $tree_early}] [expr {$late - $tree_late}]]
    puts [format "handoff_model_sdc: %s %s %s arrival at the pin %.4f %.4f ns, latency from the pin %.4f %.4f ns" \
              $mode $corner $port {*}[dict get $source $clock] $tree_early $tree_late]
}

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# A port delay counts from the clock at the block's clock pin. The
# reference register's late arrival is used for -max and its early one for
# -min, as the timer reads -reference_pin. The model's check arcs count
# from the pin at the capturing side, so an input delay takes off the
# pin's arrival of the other side.
set kept {}
set inner 0
foreach line $lines {
    if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line clause braced plain]} {
        set pin $braced$plain
        if {![regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]} {
            stop constraints "a delay without a clock: $line"
        }
        if {![dict exists $arrival $pin] || ![dict exists $source $clock]} {
            stop constraints "no arrival of $pin or of clock $clock at its pin"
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
              && $port in [dict values $clock_ports]} {
        lappend kept "set_input_transition 0.0 \[get_ports {$port}\]"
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
