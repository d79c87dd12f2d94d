# ============================================================================
# fill.tcl
# Top fill cells and final database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/routing.tcl
source tools/layout_hooks.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open $out_dir/5_5_port_eco.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

filler_placement $fill_cells
global_connect
check_placement -verbose

# The fill cells carry rails alone, so they must add no marker to those
# that the routed database already had. Those stand in the port stage's
# report.
set before [flow_route_markers $out_dir/reports/5_5_port_eco_check.rpt]
hook_route_check $out_dir/reports/6_final_check.rpt $route_bottom_layer $route_top_layer
set markers [flow_route_markers $out_dir/reports/6_final_check.rpt]
puts "fill: $markers router markers, $before before fill"
if {$markers > $before} {
    error "fill: [expr {$markers - $before}] router markers added by fill"
}
puts "fill: utilization [format %.3f [flow_utilization]] without fill cells"

flow_save $out_dir 6_final
write_verilog $out_dir/6_final.v
