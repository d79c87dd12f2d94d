# ============================================================================
# views.tcl
# Bank abstract and slow timing view for the top
# ============================================================================

source flow/lib/setup.tcl

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_VIEW_STAGE)
set ::bank_views 1
flow_open $out_dir/$stage.odb $::env(FLOW_SDC)
estimate_parasitics -placement

file mkdir $out_dir/views
write_abstract_lef -bloat_occupied_layers $out_dir/views/mfe_bank.lef
write_timing_model -library_name mfe_bank_slow_1p08V_125C $out_dir/views/mfe_bank_slow_1p08V_125C.lib
