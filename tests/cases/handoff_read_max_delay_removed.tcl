# ============================================================================
# handoff_read_max_delay_removed.tcl
# Hand-off constraints without the clk to apb_pclk crossing bound
# ============================================================================

set stream [open $sdc]
set text [read $stream]
close $stream

set exception {set_max_delay -ignore_clock_latency\\\n\s*-from \[get_clocks \{clk\}\]\\\n\s*-to \[get_clocks \{apb_pclk\}\] [0-9.]+\n}
if {![regsub $exception $text "" text]} {
    error "case: $sdc has no crossing bound from clk to apb_pclk"
}

set sdc $::env(READ_CASE_DIR)/[file rootname [file tail $sdc]]_no_max_delay.sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
