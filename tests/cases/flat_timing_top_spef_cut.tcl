# ============================================================================
# flat_timing_top_spef_cut.tcl
# Flat timing with the top's parasitics cut off halfway
# ============================================================================

set stream [open $top_spef]
set text [read $stream]
close $stream

set top_spef $out_dir/kittiwake_mfe_cut.spef
set stream [open $top_spef w]
puts -nonewline $stream [string range $text 0 [expr {[string length $text] / 2}]]
close $stream
