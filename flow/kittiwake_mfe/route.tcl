# ============================================================================
# route.tcl
# Top detailed route up to TopMetal1
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source tools/layout_hooks.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open_corners $out_dir/5_2_antenna.odb $::env(FLOW_SDC)

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm1_width [dbu_to_um [$tm1 getWidth]]
set_layer_rc -layer TopMetal1 \
    -resistance [expr {[$tm1 getResistance] / $tm1_width / 1000.0}] \
    -capacitance [expr {[$tm1 getCapacitance] * $tm1_width + 2 * [$tm1 getEdgeCapacitance]}]

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out_dir/reports/5_3_congestion.rpt
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
if {$setup_slack < $route_setup_floor} {
    error "route: setup slack [format %.3f $setup_slack] ns on the global routes, below $route_setup_floor"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out_dir/reports/5_3_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -verbose 1
hook_route_check $out_dir/reports/5_3_route_check.rpt $route_bottom_layer $route_top_layer
set markers [flow_route_markers $out_dir/reports/5_3_route_check.rpt]
set antennas [check_antennas -report_file $out_dir/reports/5_3_antenna.rpt]
set faults [hook_wiring_faults]
puts "route: $markers markers, $antennas antenna nets, $faults wiring faults"

flow_save $out_dir 5_3_route
write_verilog $out_dir/5_3_route.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the save.
flow_extract
flow_report_timing $out_dir/reports/5_3_route.timing
flow_report_corners $out_dir/reports/5_3_route_corners.timing
