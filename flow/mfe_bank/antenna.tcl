# ============================================================================
# antenna.tcl
# Bank antenna repair on the global routes
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open_corners $out_dir/5_1_grt.odb $::env(FLOW_SDC)

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/5_2_congestion.rpt

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------
set before [check_antennas -report_file $out_dir/reports/5_2_antenna_before.rpt]
repair_antennas $route_antenna_cell -ratio_margin $route_antenna_margin
global_connect
check_placement -verbose
set after [check_antennas -report_file $out_dir/reports/5_2_antenna.rpt]
puts "antenna: $before nets before repair, $after after"

estimate_parasitics -global_routing
flow_report_corners $out_dir/reports/5_2_antenna_corners.timing

flow_save $out_dir 5_2_antenna
