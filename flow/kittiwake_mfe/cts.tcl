# ============================================================================
# cts.tcl
# Top clock trees and repair at both corners
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open_corners $out_dir/3_place.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
foreach {layer adjustment} $place_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm1_width [dbu_to_um [$tm1 getWidth]]
set_layer_rc -layer TopMetal1 \
    -resistance [expr {[$tm1 getResistance] / $tm1_width / 1000.0}] \
    -capacitance [expr {[$tm1 getCapacitance] * $tm1_width + 2 * [$tm1 getEdgeCapacitance]}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The banks' clock pins are sinks like the registers. Their models carry the
# bank's own insertion delay, which the tree balances the top's registers
# against, and the banks leave the channels as the only way to those pins.
set_max_fanout $cts_fanout_limit [current_design]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}[hook_tree_options $cts_max_skew]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built trees
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $out_dir/reports/4_cts.skew
report_clock_latency > $out_dir/reports/4_cts.latency
flow_report_corners $out_dir/reports/4_cts_tree.timing

# ----------------------------------------------------------------------------
# Tree against its targets
# ----------------------------------------------------------------------------
set stream [open $out_dir/reports/4_cts_targets.txt w]
set late_pins {}
foreach bank $top_banks {
    set latency [get_property [get_pins $bank/clk] arrival_max_rise]
    puts $stream [format "%-8s clk pin   %.3f ns" $bank $latency]
    if {$latency > $cts_bank_pin_limit} {
        lappend late_pins $bank
    }
}
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match u_bank* [get_full_name $pin]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$sum / $count}]
puts $stream [format "registers %d, mean latency %.3f ns" $count $mean]
close $stream
if {[llength $late_pins] || $mean > $cts_latency_limit} {
    error "cts: clock pins of $late_pins over $cts_bank_pin_limit ns, or register mean\
           [format %.3f $mean] ns over $cts_latency_limit ns ($out_dir/reports/4_cts_targets.txt)"
}

# ----------------------------------------------------------------------------
# Repair at both corners on global routes
# ----------------------------------------------------------------------------
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_design -max_wire_length $place_max_wire_um
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
flow_report_timing $out_dir/reports/4_cts.timing
flow_report_corners $out_dir/reports/4_cts_corners.timing
puts "cts: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 4_cts
