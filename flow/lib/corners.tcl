# ============================================================================
# corners.tcl
# Slow and fast corners loaded together for repair
# ============================================================================

# Repair after the tree sees setup at the slow corner and hold at the fast
# one in the same session. Views and sign-off take one corner at a time.
proc flow_read_corner_libraries {} {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    foreach lef $::env(FLOW_SRAM_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(FLOW_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc flow_open_corners {stage_db sdc} {
    flow_read_corner_libraries
    read_db $stage_db
    flow_read_sdc $sdc
    flow_wire_rc
}

# Worst slacks by corner, for the stage's timing report
proc flow_report_corners {file} {
    set stream [open $file w]
    foreach corner {slow fast} {
        puts $stream "$corner wns [format %.3f [worst_slack -max -corner $corner]]"
        puts $stream "$corner tns [format %.3f [total_negative_slack -max -corner $corner]]"
        puts $stream "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
        puts $stream "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
    }
    close $stream
}
