# ============================================================================
# fill.tcl
# Bank fill cells and final database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/routing.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open $out_dir/5_4_eco.odb $::env(FLOW_SDC)

filler_placement $fill_cells
global_connect
check_placement -verbose

# The fill cells carry rails alone, so the routes must stay clean.
hook_route_check $out_dir/reports/6_final_check.rpt $route_bottom_layer $route_top_layer
set markers [flow_route_markers $out_dir/reports/6_final_check.rpt]
if {$markers} {
    error "fill: $markers router markers after fill"
}
puts "fill: utilization [format %.3f [flow_utilization]] without fill cells"

flow_save $out_dir 6_final
write_verilog $out_dir/6_final.v
