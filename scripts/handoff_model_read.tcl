# ============================================================================
# handoff_model_read.tcl
# Block timed through its own timing model
# ============================================================================

set top       $::env(READ_TOP)
set mode      $::env(READ_MODE)
set corner    $::env(READ_CORNER)
set model     $::env(READ_MODEL)
set cell_lib  $::env(READ_CELL_LIB)
set netlist   $::env(READ_NETLIST)
set sdc       $::env(READ_SDC)
set reference $::env(READ_REFERENCE)
set work      $::env(READ_WORK)

proc stop {what detail} {
    puts "handoff_model_read: FAIL $what: $detail"
    exit 2
}

if {[info exists ::env(READ_CASE)] && $::env(READ_CASE) ne ""} {
    puts "handoff_model_read: bad input $::env(READ_CASE)"
    source $::env(READ_CASE)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach file [list $model $cell_lib $netlist $sdc $reference] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}
file mkdir $work
source scripts/handoff_ports.tcl

read_liberty $cell_lib
read_liberty $model
if {![llength [get_lib_cells -quiet */$top]]} {
    stop model "$model has no cell $top"
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# The chip's view: one instance of the model, every pin on a port of the
# same name. The ports are those of the block's netlist, so a pin that the
# model lacks stops the link.
set stream [open $netlist]
set text [read $stream]
close $stream
if {![regexp -indices "module $top\\M" $text found]} {
    stop wrapper "$netlist has no module $top"
}
set header [string range $text [lindex $found 0] [expr {[lindex $found 0] + 200000}]]
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
if {![llength $declarations]} {
    stop wrapper "no port declarations in $top"
}
set names {}
set lines {}
foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
}
set wrapper $work/${top}_chip.v
set stream [open $wrapper w]
puts $stream "module ${top}_chip ([join $names {, }]);"
puts $stream [join $lines \n]
puts $stream "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
if {![link_design ${top}_chip]} {
    stop wrapper "the model does not link to the ports of $top"
}

# ----------------------------------------------------------------------------
# Constraints on the ports
# ----------------------------------------------------------------------------
# Port delays of the hand-off SDC count from a register inside the block,
# which the model does not have. They are moved onto the clock at the
# block's pin by that register's clock latency in the netlist read, the
# late one for -max and the early one for -min, less the clock's arrival at
# the pin: added to an input delay, taken from an output delay. The model's
# arcs count from its clock pin at the capturing edge's side, so an input
# delay takes off the pin's arrival of the other side (early for -max). The clock ports get no driving cell,
# because the model's clock arcs grow by about 0.1 ns from 0 to 0.4 ns of
# slew at its clock pin, and the buffer put the first reads 0.1 to 0.2 ns
# off the netlist. Case analysis on pins inside the block is left out,
# since the model of the mode was written with it.
set references {}
set clock_ports {}
set stream [open $reference]
foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
        reference {
            dict set references [lindex $line 1] [lrange $line 2 3]
        }
        clock {
            dict set clock_ports [lindex $line 1] [lrange $line 2 4]
        }
    }
}
close $stream

set stream [open $sdc]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text " " text

set inner 0
set kept {}
foreach line [split $text \n] {
    if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line clause braced plain]} {
        set pin $braced$plain
        if {![regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]} {
            stop constraints "a delay without a clock: $line"
        }
        if {![dict exists $references $pin] || ![dict exists $clock_ports $clock]} {
            stop constraints "no clock arrival of $pin or of clock $clock in $reference"
        }
        if {[regexp -- {-max } $line]} {
            set index 1
        } elseif {[regexp -- {-min } $line]} {
            set index 0
        } else {
            stop constraints "a delay without -min or -max: $line"
        }
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)$} $line -> command value rest]} {
            stop constraints "unparsed delay: $line"
        }
        set rest [string map [list $clause ""] $rest]
        set latency [lindex [dict get $references $pin] $index]
        if {$command eq "set_input_delay"} {
            set pin_side [expr {1 - $index}]
            set shift [expr {$latency - [lindex [dict get $clock_ports $clock] [expr {$pin_side + 1}]]}]
        } else {
            set shift [expr {[lindex [dict get $clock_ports $clock] [expr {$index + 1}]] - $latency}]
        }
        lappend kept "$command [format %.6f [expr {$value + $shift}]] $rest"
    } elseif {[string match "set_driving_cell *" $line]
              && [regexp {\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port]
              && $port in [lmap source [dict values $clock_ports] {lindex $source 0}]} {
        continue
    } elseif {[string match "current_design *" $line]} {
        lappend kept "current_design ${top}_chip"
    } elseif {[regexp {\[get_(pins|cells|nets) } $line]} {
        if {![string match set_case_analysis* $line]} {
            stop constraints "a constraint on the block's inside that the model cannot take: $line"
        }
        incr inner
    } else {
        lappend kept $line
    }
}
set chip_sdc $work/${top}_chip_${mode}_${corner}.sdc
set stream [open $chip_sdc w]
puts $stream [join $kept \n]
close $stream

# The mode's derates stay. The writer puts them into the model's setup and
# hold arcs and leaves its clock-to-output arcs nominal, which the derates
# then scale as cell delays.
sta::redirect_string_begin
set failed [catch {read_sdc $chip_sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    stop constraints "$chip_sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    stop constraints "$chip_sdc: $line"
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
lassign [port_constraints $sdc] ports registers
set stream [open $::env(READ_OUT) w]
port_figures $stream $ports
close $stream

puts "handoff_model_read: $mode $corner [llength $ports] ports timed, $inner case analyses inside the block left to the model"
