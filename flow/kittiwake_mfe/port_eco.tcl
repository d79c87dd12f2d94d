# ============================================================================
# port_eco.tcl
# Repeaters at the block's far ports, on the repaired and routed top
# ============================================================================
#
# The block's timing model holds an input port's wire in the pin's
# capacitance, so a chip's driver sees it lumped, while sign-off times the
# same driver into the wire's resistance. Where an input's only cell stands
# far from its pin, the model read that port up to 16 ps off the netlist. A
# repeater at the pin takes the long wire off the port. This runs after the
# ECO, on the inputs that the rule finds, so that the ECO's repairs and the
# routing of every other net stay as they are. Outputs keep their wires:
# the model's clock-to-output tables hold them, and repeaters at the far
# scan outputs left the flat top 0.014 ns under the crosstalk bound.

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/supply.tcl
source flow/lib/routing.tcl
source tools/layout_hooks.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
set in_stage 5_4_eco
if {[info exists ::env(FLOW_PORT_ECO_IN)]} {
    set in_stage $::env(FLOW_PORT_ECO_IN)
}

set ::clock_tree_built 1
flow_open_corners $out_dir/$in_stage.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out_dir/reports/5_5_congestion.rpt

flow_extract
flow_report_corners $out_dir/reports/5_5_port_eco_before.timing

# ----------------------------------------------------------------------------
# Far ports
# ----------------------------------------------------------------------------
# An input passes where its net reaches one cell within port_eco_reach_um
# of its pin (the distance between the pin's centre and the cell pin's,
# along the axes). Outputs, supply and clock ports are left alone.
proc port_eco_far {reach_um skipped} {
    set block [ord::get_db_block]
    set far {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $skipped} continue
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[lindex $iterms 0] getAvgXY] found x y
        if {!$found} continue
        set reach [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
        if {$reach > $reach_um} {
            lappend far [list $bterm $reach]
        }
    }
    return $far
}

set far [port_eco_far $port_eco_reach_um $eco_clock_ports]
set block [ord::get_db_block]
set db [ord::get_db]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

global_route -start_incremental
set added {}
foreach item $far {
    lassign $item bterm reach
    set name [$bterm getName]
    set net [$bterm getNet]
    set iterm [lindex [$net getITerms] 0]
    set master [$db findMaster $port_eco_input_buffer]
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [odb::dbInst_create $block $master "port_repeater_$label"]
    set inner_net [odb::dbNet_create $block "port_reach_$label"]
    $iterm disconnect
    $iterm connect $inner_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
    puts [format "port_eco: input %s reached %.1f um from its pin, repeater %s" $name $reach [$master getName]]
}
global_connect
puts "port_eco: [supply_reconnect VDD VDD_SW VDD] cells moved from VDD_SW to VDD"
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
if {[llength $added]} {
    set_dont_touch [get_cells $added]
}
global_route -end_incremental -congestion_report_file $out_dir/reports/5_5_congestion.rpt
check_placement -verbose
puts "port_eco: [llength $added] repeaters at far inputs"

detailed_route -output_drc $out_dir/reports/5_5_port_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $out_dir/reports/5_5_antenna_before.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
    repair_antennas $route_antenna_cell -ratio_margin $route_antenna_margin
    global_connect
    puts "port_eco: [supply_reconnect VDD VDD_SW VDD] diodes moved from VDD_SW to VDD"
    check_placement -verbose
    detailed_route -output_drc $out_dir/reports/5_5_port_eco_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $out_dir/reports/5_5_antenna_before.rpt]
    puts "port_eco: antenna round $round leaves $antennas nets"
}

# Bound and flow timing of the result
flow_extract_bound
foreach mode $eco_modes {
    flow_read_sdc constraints/kittiwake_mfe/$mode.sdc
    flow_report_corners $out_dir/reports/5_5_port_eco_bound_$mode.timing
    puts "port_eco: $mode under the bound, setup [format %.3f [worst_slack -max -corner slow]] ns, hold [format %.3f [worst_slack -min -corner fast]] ns"
}
flow_read_sdc $::env(FLOW_SDC)

hook_route_check $out_dir/reports/5_5_port_eco_check.rpt $route_bottom_layer $route_top_layer
set markers [flow_route_markers $out_dir/reports/5_5_port_eco_check.rpt]
set antennas [check_antennas -report_file $out_dir/reports/5_5_antenna.rpt]
set faults [hook_wiring_faults]
set loops [flow_wiring_loops [hook_wiring_report]]
puts "port_eco: $markers markers, $antennas antenna nets, $faults wiring faults of which $loops rings"
if {$markers || $faults > $loops} {
    error "port_eco: routing left $markers markers and [expr {$faults - $loops}] opens or dead ends"
}

flow_save $out_dir 5_5_port_eco

flow_extract
flow_report_timing $out_dir/reports/5_5_port_eco.timing
flow_report_corners $out_dir/reports/5_5_port_eco_corners.timing
