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
foreach file [list $model $cell_lib $netlist $sdc] {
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
# The set's constraints for model use count every port delay from the
# block's clock pin. They keep the mode's derates, which scale the model's
# nominal clock-to-output arcs as cell delays and leave its setup and hold
# arcs, into which the writer put them, as written.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    stop constraints "$sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    stop constraints "$sdc: $line"
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
lassign [port_constraints $sdc] ports
set stream [open $::env(READ_OUT) w]
port_figures $stream $ports
close $stream

puts "handoff_model_read: $mode $corner [llength $ports] ports timed"
