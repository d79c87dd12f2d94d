# ============================================================================
# eco.tcl
# Top timing and limit repair on the routed database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/supply.tcl
source flow/lib/routing.tcl
source flow/lib/ports.tcl
source tools/layout_hooks.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)

# Repeaters that repairs added on the worst path of each end under a slack.
# Paths from the reset synchronizers are left out: their repeaters are the
# resets' fanout trees, and taking them off left a reset net with hundreds of
# loads 3.7 to 5 ns under the bound.
proc eco_failing_repeaters {corner slack} {
    set names {}
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $slack \
            -group_path_count 1000 -endpoint_path_count 1] {
        if {[string match */RESET_B [get_full_name [get_property $path endpoint]]]} continue
        if {[string match u_rst_* [get_full_name [get_property $path startpoint]]]} continue
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {$inst eq "NULL"} continue
            set name [get_full_name $inst]
            if {[regexp {^(load_slew|rebuffer|max_length)} [file tail $name]]
                && [string match sg13g2_buf_* [get_property $inst ref_name]]} {
                lappend names $name
            }
        }
    }
    return $names
}

set ::clock_tree_built 1
flow_open_corners $out_dir/5_3_route.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out_dir/reports/5_4_congestion.rpt

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------
flow_extract
flow_report_corners $out_dir/reports/5_4_eco_before.timing
set names_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair meets the crosstalk bound (routing.tcl): every coupling counted
# twice to ground at the slow corner and left out at the fast one. The
# second round meets it again on the wires that the first round's routing
# changed.
# A round on the flow's own extraction keeps what sign-off reads: hold
# cells padded against the bound's fast corner had left an output port's
# path short there, because its budget counts from a register's clock,
# which the bound delays more than the delay cells. Its routing moved the
# couplings again and left paths up to 0.4 ns under the bound, so a last
# round under the bound repairs setup, and hold only where it misses.
hook_repair_closing $eco_area_per_period
set ::top_core_input_lead $eco_core_input_lead
set ::top_core_output_hold_lead $eco_core_output_hold_lead
set bound_round 0
foreach round_kind $eco_round_kinds {
    incr bound_round
    if {$round_kind eq "flow"} {
        flow_extract
        flow_wire_rc
    } else {
        flow_extract_bound
        flow_bound_wire_rc $eco_bound_estimate_scale
    }
    foreach mode $eco_modes {
        flow_read_sdc constraints/kittiwake_mfe/$mode.sdc
        flow_report_corners $out_dir/reports/5_4_eco_bound${bound_round}_$mode.timing
    }
    flow_read_sdc $::env(FLOW_SDC)

    global_route -start_incremental
    if {$bound_round == 1} {
        set port_buffers [ports_buffer_bare $eco_port_input_buffer $eco_port_output_buffer $eco_clock_ports]
        global_connect
        detailed_placement
        if {[llength $port_buffers]} {
            set_dont_touch [get_cells $port_buffers]
        }
        puts "eco: [llength $port_buffers] port buffers"

        # A 1-strength repeater that placement left on a port's long wire
        # missed the bound by 0.3 ns, and repair does not size it.
        set weak [ports_size_weak_buffers sg13g2_buf_1 $eco_port_input_buffer $eco_port_output_buffer]
        puts "eco: [llength $weak] weak buffers at ports swapped"
    }

    if {$round_kind ne "flow"} {
        set_max_transition $eco_bound_max_slew [current_design]
    }
    # Repair on routed wires only sizes, and chains of repeaters that
    # earlier repairs left on the paths near or under the bound can't be
    # sized out. They are taken out and the paths buffered again.
    if {$round_kind eq "setup"} {
        set chains {}
        foreach mode $eco_modes {
            flow_read_sdc constraints/kittiwake_mfe/$mode.sdc
            lappend chains {*}[eco_failing_repeaters slow $eco_rebuffer_slack]
        }
        flow_read_sdc $::env(FLOW_SDC)
        set chains [lsort -unique $chains]
        puts "eco: [llength $chains] repeaters taken off the paths near the bound"
        if {[llength $chains]} {
            remove_buffers {*}$chains
        }
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
        -max_wire_length $place_max_wire_um
    foreach mode $eco_modes {
        flow_read_sdc constraints/kittiwake_mfe/$mode.sdc
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    if {$round_kind eq "setup"} {
        repair_timing -hold -hold_margin 0.0
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    } else {
        repair_timing -hold -hold_margin $eco_hold_margin

        # Hold repair takes setup slack on the port paths, whose budgets
        # leave little, so setup is repaired once more where the hold cells
        # allow.
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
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
    # ----------------------------------------------------------------------------
    # Diodes on the routed wires
    # ----------------------------------------------------------------------------
    # Routed wires break the antenna rule on far more nets than their global
    # routes did, so diodes are added again and their nets routed once more.
    # A rerouted net can break the rule anew, so this runs up to three rounds.
    set antennas [check_antennas -report_file $out_dir/reports/5_4_antenna_before.rpt]
    for {set round 1} {$antennas && $round <= 3} {incr round} {
        repair_antennas $route_antenna_cell -ratio_margin $route_antenna_margin
        global_connect
        puts "eco: [supply_reconnect VDD VDD_SW VDD] diodes moved from VDD_SW to VDD"
        check_placement -verbose
        detailed_route -output_drc $out_dir/reports/5_4_eco_drc.rpt \
            -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
            -droute_end_iter $route_iterations -verbose 1
        set antennas [check_antennas -report_file $out_dir/reports/5_4_antenna_before.rpt]
        puts "eco: antenna round $round leaves $antennas nets"
    }
    puts "eco: round $bound_round ($round_kind) ends"
}

# Bound of the routed result
flow_extract_bound
foreach mode $eco_modes {
    flow_read_sdc constraints/kittiwake_mfe/$mode.sdc
    flow_report_corners $out_dir/reports/5_4_eco_bound_final_$mode.timing
    puts "eco: $mode under the bound, setup [format %.3f [worst_slack -max -corner slow]] ns, hold [format %.3f [worst_slack -min -corner fast]] ns"
}
flow_read_sdc $::env(FLOW_SDC)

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
flow_report_timing $out_dir/reports/5_4_eco.timing
flow_report_corners $out_dir/reports/5_4_eco_corners.timing
