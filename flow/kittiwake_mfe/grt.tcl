# ============================================================================
# grt.tcl
# Top global route, repair on it and congestion by region
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open_corners $out_dir/4_cts.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
foreach {layer adjustment} $place_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm1_width [dbu_to_um [$tm1 getWidth]]
set_layer_rc -layer TopMetal1 \
    -resistance [expr {[$tm1 getResistance] / $tm1_width / 1000.0}] \
    -capacitance [expr {[$tm1 getCapacitance] * $tm1_width + 2 * [$tm1 getEdgeCapacitance]}]

# ----------------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------------
set congestion $out_dir/reports/5_grt.congestion
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion \
    -guide_file $out_dir/5_grt.guide
estimate_parasitics -global_routing
flow_report_timing $out_dir/reports/5_grt.timing
flow_report_corners $out_dir/reports/5_grt_corners.timing

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------
# Each marker of the router's report is one gcell edge over its capacity.
# A missing report counts as a failed route, not a clean one.
set block [ord::get_db_block]
set die [$block getDieArea]
set east_x [expr {[dbu_to_um [$die xMax]] - $top_east_column}]
set counts [dict create east 0 west 0 banks 0 other 0]
if {![file exists $congestion]} {
    error "grt: no congestion report"
}
set stream [open $congestion]
foreach line [split [read $stream] \n] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set region other
    if {$x >= $east_x} {
        set region east
    } elseif {$x <= $top_west_column} {
        set region west
    } else {
        foreach name $top_banks {
            set box [[$block findInst $name] getBBox]
            if {$x > [dbu_to_um [$box xMin]] && $x < [dbu_to_um [$box xMax]] \
                    && $y > [dbu_to_um [$box yMin]] && $y < [dbu_to_um [$box yMax]]} {
                set region banks
            }
        }
    }
    dict incr counts $region
}
close $stream
set stream [open $out_dir/reports/5_grt.overflow w]
dict for {region count} $counts {
    puts $stream "$region $count"
    puts "grt: $count congested gcell edges in the $region region"
}
close $stream

flow_save $out_dir 5_grt
