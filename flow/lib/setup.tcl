# ============================================================================
# setup.tcl
# Shared library, database and report procedures
# ============================================================================

# A level may pin its own share of the machine.
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
} else {
    set_thread_count 8
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner unless a stage names another one's libraries
proc flow_read_libraries {} {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    foreach lef $::env(FLOW_SRAM_LEFS) {
        read_lef $lef
    }
    set libs $::env(FLOW_SLOW_LIBS)
    if {[info exists ::env(FLOW_CORNER_LIBS)] && $::env(FLOW_CORNER_LIBS) ne ""} {
        set libs $::env(FLOW_CORNER_LIBS)
    }
    foreach lib $libs {
        read_liberty $lib
    }
    if {[info exists ::env(FLOW_BANK_LEF)]} {
        read_lef $::env(FLOW_BANK_LEF)
        read_liberty $::env(FLOW_BANK_LIB)
    }
}

# Layer and wire values of the kit's flow, which the extraction follows
proc flow_wire_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Messages of reading the constraints are kept for the gates of the stage.
proc flow_read_sdc {sdc} {
    with_output_to_variable ::flow_sdc_messages {read_sdc $sdc}
    puts -nonewline $::flow_sdc_messages
}

proc flow_open {stage_db sdc} {
    flow_read_libraries
    read_db $stage_db
    flow_read_sdc $sdc
    flow_wire_rc
}

proc flow_save {dir stage} {
    file mkdir $dir
    write_db  $dir/$stage.odb
    write_def $dir/$stage.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc flow_report_timing {file} {
    set base [file rootname $file]
    set stream [open $file w]
    puts $stream "wns [format %.3f [worst_slack -max]]"
    puts $stream "tns [format %.3f [total_negative_slack -max]]"
    puts $stream "hold_wns [format %.3f [worst_slack -min]]"
    close $stream
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $base.paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical
    with_output_to_variable text {check_setup -verbose}
    set stream [open $base.setup w]
    puts -nonewline $stream $text
    close $stream
}

proc flow_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [expr {$used / $core_area}]
}
