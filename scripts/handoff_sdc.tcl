# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode and corner written out
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set spef    $::env(HANDOFF_SPEF)
set sdc_out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Design as sign-off times it
# ----------------------------------------------------------------------------
# The abstracts make the SRAMs and the bank blocks, which the mean clock
# arrival leaves out of its registers.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $spef

# ----------------------------------------------------------------------------
# Requests of the mode's constraints
# ----------------------------------------------------------------------------
# Each command that the written file must carry is logged with its words
# as the constraints give them, for the completeness check.
set asked [open $::env(HANDOFF_ASKED) w]
proc record {command_line operation} {
    set words [lrange $command_line 1 end]
    set count [llength [lindex $words end]]
    puts $::asked [join [list [lindex $command_line 0] $count $words] \t]
}
set traced {set_case_analysis set_timing_derate set_clock_uncertainty set_max_delay set_min_delay
            set_false_path set_multicycle_path set_clock_groups set_disable_timing set_driving_cell
            set_load set_input_delay set_output_delay create_clock create_generated_clock}
foreach command $traced {
    trace add execution $command enter record
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [lindex [split $corner _] 0]
read_sdc $::env(HANDOFF_SDC)

foreach command $traced {
    trace remove execution $command enter record
}
close $asked

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The port budgets asked for clock arrivals before their loads were final,
# and the reduced nets keep the old loads until the parasitics are read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
# The units are stated, because a reader whose first library counts in
# other units would scale every load.
write_sdc -no_timestamp -digits 6 $sdc_out.raw
set stream [open $sdc_out.raw]
set text [read $stream]
close $stream
set units "set_units -time ns -capacitance pF"
if {![regsub -line {^current_design .*$} $text "&\n$units" text]} {
    error "handoff_sdc: no current_design line in the written constraints"
}
set stream [open $sdc_out w]
puts -nonewline $stream $text
close $stream
file delete $sdc_out.raw

puts "handoff_sdc: $level $mode $corner setup [format %.6f [worst_slack -max]] hold [format %.6f [worst_slack -min]]"
