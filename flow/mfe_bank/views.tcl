# ============================================================================
# views.tcl
# Bank hand-off views of one corner from the routed database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/routing.tcl

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_VIEW_STAGE)
set corner  $::env(FLOW_VIEW_CORNER)
set view_dir $out_dir/views
if {[info exists ::env(FLOW_VIEW_DIR)]} {
    set view_dir $::env(FLOW_VIEW_DIR)
}
file mkdir $view_dir

# The top times its own drivers into the bank's pins, so the views are
# written without the interface's driving cell, and with every mode's paths
# open (all_modes.sdc). One corner is loaded a session, because with several
# the fast view took the slow corner's clock to output and hid hold misses
# at the top.
set ::bank_views 1
set ::clock_tree_built 1
flow_open $out_dir/$stage.odb $::env(FLOW_VIEW_SDC)

# A bound view times the bank under the crosstalk bound (routing.tcl) for
# the top's repair alone. It is not handed off.
if {[info exists ::env(FLOW_VIEW_BOUND)] && $::env(FLOW_VIEW_BOUND)} {
    flow_extract_bound
    write_timing_model -library_name mfe_bank_${corner}_bound $view_dir/mfe_bank_$corner.lib
    exit
}
flow_extract

write_timing_model -library_name mfe_bank_$corner $view_dir/mfe_bank_$corner.lib
file copy -force $out_dir/parasitics/[lindex [split $corner _] 0].spef $view_dir/mfe_bank_$corner.spef

if {$corner eq "slow_1p08V_125C"} {
    # The abstract keeps the real shapes near the edges. A solid blockage
    # reached 0.63 um below the die, where the supply via stacks stand, and
    # the top's clock wire shorted against it on its way into the clock pin.
    write_abstract_lef -edge_detail 2.0 $view_dir/mfe_bank.lef
    write_verilog $view_dir/mfe_bank.v
}
