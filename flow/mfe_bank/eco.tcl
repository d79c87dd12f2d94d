# ============================================================================
# eco.tcl
# Bank timing and limit repair on the routed database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/ports.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open_corners $out_dir/5_3_route.odb $::env(FLOW_SDC)

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/5_4_congestion.rpt

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------
flow_extract
foreach mode $eco_modes {
    flow_read_sdc constraints/mfe_bank/$mode.sdc
    flow_report_corners $out_dir/reports/5_4_eco_before_$mode.timing
}
set names_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Repair against the crosstalk bound, port buffers first
# ----------------------------------------------------------------------------
# Repair meets the crosstalk bound (routing.tcl): every coupling counted
# twice to ground at the slow corner and left out at the fast one. The
# second round meets it again on the wires that the first round's routing
# changed.
for {set bound_round 1} {$bound_round <= $eco_bound_rounds} {incr bound_round} {
    flow_extract_bound
    flow_bound_wire_rc $eco_bound_estimate_scale
    set_max_transition $eco_bound_max_slew [current_design]
    foreach mode $eco_modes {
        flow_read_sdc constraints/mfe_bank/$mode.sdc
        flow_report_corners $out_dir/reports/5_4_eco_bound${bound_round}_$mode.timing
    }
    flow_read_sdc $::env(FLOW_SDC)

    global_route -start_incremental
    if {$bound_round == 1} {
        set port_buffers [ports_buffer_bare $eco_port_input_buffer $eco_port_output_buffer $bank_clock_port]
        global_connect
        detailed_placement
        if {[llength $port_buffers]} {
            set_dont_touch [get_cells $port_buffers]
        }
        puts "eco: [llength $port_buffers] port buffers"
    }

    # ----------------------------------------------------------------------------
    # Repair in each mode
    # ----------------------------------------------------------------------------
    foreach mode $eco_modes {
        flow_read_sdc constraints/mfe_bank/$mode.sdc
        repair_design
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    foreach mode $eco_modes {
        flow_read_sdc constraints/mfe_bank/$mode.sdc
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/reports/5_4_congestion.rpt
    check_placement -verbose

    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names_before [$inst getName]]} { lappend added [$inst getName] }
    }
    puts "eco: [llength $added] cells added"

    # ----------------------------------------------------------------------------
    # Route the changes
    # ----------------------------------------------------------------------------
    detailed_route -output_drc $out_dir/reports/5_4_eco_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_iterations -verbose 1
    puts "eco: bound round $bound_round ends"
}

hook_route_check $out_dir/reports/5_4_eco_check.rpt $route_bottom_layer $route_top_layer
set markers [flow_route_markers $out_dir/reports/5_4_eco_check.rpt]
set antennas [check_antennas -report_file $out_dir/reports/5_4_antenna.rpt]
set faults [hook_wiring_faults]
set loops [flow_wiring_loops [hook_wiring_report]]
puts "eco: $markers markers, $antennas antenna nets, $faults wiring faults of which $loops rings"
if {$markers || $faults > $loops} {
    error "eco: routing left $markers markers and [expr {$faults - $loops}] opens or dead ends"
}

flow_save $out_dir 5_4_eco

flow_extract
foreach mode $eco_modes {
    flow_read_sdc constraints/mfe_bank/$mode.sdc
    flow_report_corners $out_dir/reports/5_4_eco_$mode.timing
}
flow_report_timing $out_dir/reports/5_4_eco.timing
flow_report_corners $out_dir/reports/5_4_eco_corners.timing
