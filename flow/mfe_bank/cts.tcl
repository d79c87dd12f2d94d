# ============================================================================
# cts.tcl
# Bank clock tree and repair at both corners
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/lib/routing.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open_corners $out_dir/3_place.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set macro_pins [clock_detach_macro_pins $cts_macro_clock_pins]
puts "cts: [llength $macro_pins] macro clock pins taken off the clock net"
set names_before [clock_instance_names]

set_max_fanout $cts_fanout_limit [current_design]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}[hook_tree_options $cts_max_skew]

clock_attach_macro_pins $macro_pins $names_before $bank_clock_port $cts_fanout_limit
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $out_dir/reports/4_cts.skew
flow_report_corners $out_dir/reports/4_cts_tree.timing

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $out_dir/reports/4_cts.timing
flow_report_corners $out_dir/reports/4_cts_corners.timing
puts "cts: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 4_cts
