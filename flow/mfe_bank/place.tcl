# ============================================================================
# place.tcl
# Bank placement, scan stitching and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/gates.tcl
source flow/lib/spares.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/2_pdn.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
foreach {layer adjustment} $place_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement for the flops' places
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set lengths [scan_stitch $scan_chain_count scan_in\[%d\] scan_out\[%d\] scan_en \
                 $scan_column_um $scan_avoid_ends]
puts "place: scan chains of $lengths flops"
global_connect
set stream [open $out_dir/reports/scan_chains.txt w]
puts $stream "chains [llength $lengths]"
puts $stream "flops [tcl::mathop::+ {*}$lengths]"
puts $stream "lengths $lengths"
close $stream

# ----------------------------------------------------------------------------
# Timing-driven placement of the stitched netlist
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven
flow_save $out_dir 3_global_place

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The clusters come after stitching, so that no chain takes a spare flop,
# and before legalization, which puts them on the rows about their places.
set spares [spare_insert $spare_regions $spare_mix $spare_clock_port $spare_tie_limit]
spare_report $out_dir/reports/3_place.spares $spares
puts "place: [llength $spares] spare cells in [expr {[llength $spare_regions] / 3}] regions"

# scan_en is held by case analysis in the functional mode, so its tree is
# built only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $out_dir/reports/3_place.timing
puts "place: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 3_place
write_verilog $out_dir/3_place.v
flow_gates $out_dir/reports/3_place.gates
