# ============================================================================
# timing_view.tcl
# Top timing view of one mode and corner
# ============================================================================

source flow/lib/setup.tcl

set out_dir $::env(FLOW_OUT)
set mode    $::env(FLOW_VIEW_MODE)
set corner  $::env(FLOW_VIEW_CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# One corner a session, as for the bank's views, and no driver on the inputs,
# since the chip times its own drivers into the block's pins. The writer
# keeps no condition on an arc, and func_sw_off and bist are set by case
# analysis on the clamps and the BIST enables inside the block, so each
# mode gets a model of its own.
set ::block_views 1
set ::clock_tree_built 1
flow_open $out_dir/6_final.odb constraints/kittiwake_mfe/$mode.sdc
read_spef $::env(FLOW_VIEW_SPEF)

write_timing_model -library_name kittiwake_mfe_${mode}_$corner -cell_name kittiwake_mfe \
    $view_dir/kittiwake_mfe_${mode}_$corner.lib
