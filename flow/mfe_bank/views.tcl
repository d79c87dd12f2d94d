# ============================================================================
# views.tcl
# Bank abstract and one corner's timing view
# ============================================================================

source flow/lib/setup.tcl

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_VIEW_STAGE)
set corner  $::env(FLOW_VIEW_CORNER)
set ::bank_views 1
flow_open $out_dir/$stage.odb $::env(FLOW_SDC)
estimate_parasitics -placement

file mkdir $out_dir/views
# One corner a session, so no view takes another corner's delays
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/mfe_bank.lef
}
write_timing_model -library_name mfe_bank_$corner $out_dir/views/mfe_bank_$corner.lib
