# ============================================================================
# grt.tcl
# Bank global route and repair on its wires
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open_corners $out_dir/4_cts.odb $::env(FLOW_SDC)

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
global_route -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_corners $out_dir/reports/5_1_grt_before.timing

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
flow_report_timing $out_dir/reports/5_1_grt.timing
flow_report_corners $out_dir/reports/5_1_grt_corners.timing
puts "grt: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 5_1_grt
