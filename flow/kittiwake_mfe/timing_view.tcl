# ============================================================================
# timing_view.tcl
# Top timing view of one corner
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/routing.tcl
source tools/layout_hooks.tcl

set out_dir $::env(FLOW_OUT)
set corner  $::env(FLOW_VIEW_CORNER)
file mkdir $out_dir/views

# One corner a session, as for the bank's views, and no driver on the inputs,
# since the chip times its own drivers into the block's pins.
set ::block_views 1
set ::clock_tree_built 1
flow_open $out_dir/6_final.odb $::env(FLOW_SDC)
flow_extract

write_timing_model -library_name kittiwake_mfe_$corner $out_dir/views/kittiwake_mfe_$corner.lib
