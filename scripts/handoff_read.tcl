# ============================================================================
# handoff_read.tcl
# Block timed from the hand-off set alone
# ============================================================================

set top     $::env(READ_TOP)
set mode    $::env(READ_MODE)
set corner  $::env(READ_CORNER)
set label   $::env(READ_LABEL)
set netlist $::env(READ_NETLIST)
set spef    $::env(READ_SPEF)
set sdc     $::env(READ_SDC)
set libs    $::env(READ_LIBS)

proc stop {what detail} {
    puts "handoff_read: FAIL $what: $detail"
    exit 2
}

if {[info exists ::env(READ_CASE)] && $::env(READ_CASE) ne ""} {
    puts "handoff_read: bad input $::env(READ_CASE)"
    source $::env(READ_CASE)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach file [list $netlist $spef $sdc {*}$libs] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# A constraint that names nothing or cannot be read is a broken hand-off.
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

if {[catch {read_spef $spef} message]} {
    stop parasitics "$spef: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics passes only where its net has no load, as on
# the unread address ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    stop parasitics "no annotation report"
}
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[llength [set pin [get_pins -quiet $name]]]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        stop parasitics "unannotated driver $name not found"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    stop parasitics "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    stop timing "no worst slack ($setup, $hold)"
}
report_checks -path_delay max -group_path_count 3 -format end > $::env(READ_OUT).paths
report_checks -path_delay min -group_path_count 3 -format end >> $::env(READ_OUT).paths

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# For the read of the block's own timing model: the slacks of the port paths
# and the clock arrival at each register that the port delays count from.
if {[info exists ::env(READ_PORTS)]} {
    source scripts/handoff_ports.tcl
    lassign [port_constraints $sdc] ports references
    set stream [open $::env(READ_PORTS) w]
    foreach pin $references {
        puts $stream "reference $pin [join [lmap time [port_clock_arrival $pin] {format %.6f $time}]]"
    }
    # The clock port's driver and wire end at the loads of its net, where
    # the block's clock tree starts.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set early {}
            set late {}
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
                lassign [port_clock_arrival [get_full_name $load]] min max
                lappend early $min
                lappend late $max
            }
            if {![llength $late]} {
                error "handoff_read: clock port $name drives no pin"
            }
            puts $stream [format "clock %s %s %.6f %.6f" [get_name $clock] $name \
                              [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    }
    port_figures $stream $ports
    close $stream
}

set line "handoff_read: $label $mode $corner setup [format %.6f $setup] hold [format %.6f $hold] unannotated $unannotated"
puts $line
set stream [open $::env(READ_OUT) w]
puts $stream $line
close $stream
