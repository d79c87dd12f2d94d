# ============================================================================
# views.tcl
# Top hand-off views from the final database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/routing.tcl
source tools/layout_hooks.tcl

set out_dir $::env(FLOW_OUT)
set view_dir $out_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
flow_open $out_dir/6_final.odb $::env(FLOW_SDC)
set nominal [flow_extract]

write_abstract_lef -bloat_occupied_layers $view_dir/kittiwake_mfe.lef
write_verilog $view_dir/kittiwake_mfe.v
write_sdc $view_dir/kittiwake_mfe.sdc
file copy -force $out_dir/parasitics/slow.spef $view_dir/kittiwake_mfe_slow_1p08V_125C.spef
flow_scaled_spef $nominal [dict get $flow_capacitance_scale fast] $view_dir/kittiwake_mfe_fast_1p32V_m40C.spef
