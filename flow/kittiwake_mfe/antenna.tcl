# ============================================================================
# antenna.tcl
# Top antenna repair on the global routes
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/supply.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
set ::clock_tree_built 1
flow_open_corners $out_dir/5_grt.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm1_width [dbu_to_um [$tm1 getWidth]]
set_layer_rc -layer TopMetal1 \
    -resistance [expr {[$tm1 getResistance] / $tm1_width / 1000.0}] \
    -capacitance [expr {[$tm1 getCapacitance] * $tm1_width + 2 * [$tm1 getEdgeCapacitance]}]

# ----------------------------------------------------------------------------
# Diodes at the bank inputs
# ----------------------------------------------------------------------------
# The router's own antenna check passed nets into the banks that sign-off's
# check finds over the limit, since the two read the bank abstract's gate
# areas apart. Every bank input therefore gets a diode just outside its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route_antenna_cell]
set offset [um 8.0]
set diodes 0
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$bank_box xMin]} {
            set x [expr {[$bank_box xMin] - $offset}]
        } elseif {[$box xMax] >= [$bank_box xMax]} {
            set x [expr {[$bank_box xMax] + $offset}]
        } else {
            set y [expr {[$bank_box yMin] - $offset}]
        }
        set diode [odb::dbInst_create $block $diode_master "bank_diode_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
puts "antenna: $diodes diodes at bank inputs, [supply_reconnect VDD VDD_SW VDD] moved from VDD_SW to VDD"
detailed_placement
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out_dir/reports/5_2_congestion.rpt

# ----------------------------------------------------------------------------
# Diodes on the global routes
# ----------------------------------------------------------------------------
set before [check_antennas -report_file $out_dir/reports/5_2_antenna_before.rpt]
repair_antennas $route_antenna_cell -ratio_margin $route_antenna_margin
global_connect
puts "antenna: [supply_reconnect VDD VDD_SW VDD] diodes moved from VDD_SW to VDD"
check_placement -verbose
set after [check_antennas -report_file $out_dir/reports/5_2_antenna.rpt]
puts "antenna: $before nets before repair, $after after"

# ----------------------------------------------------------------------------
# Repair after the diodes
# ----------------------------------------------------------------------------
# The diodes load their nets, so timing is repaired once more on the routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_2_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
flow_report_timing $out_dir/reports/5_2_antenna.timing
flow_report_corners $out_dir/reports/5_2_antenna_corners.timing

flow_save $out_dir 5_2_antenna
