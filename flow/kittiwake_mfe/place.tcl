# ============================================================================
# place.tcl
# Top placement, clamps at the bank pins, scan and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/gates.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/2_pdn.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
foreach {layer adjustment} $place_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by clock domain
# ----------------------------------------------------------------------------
# Four core chains on scan_in[9:6] to scan_out[27:24] and the APB chain on
# scan_in[10] to scan_out[28]. The banks' chains are stitched inside them.
set core_lengths [scan_stitch_flops [scan_flops_of_clock clk] {{6 24} {7 25} {8 26} {9 27}} \
                      scan_in\[%d\] scan_out\[%d\] scan_en 40.0 {*stage1*}]
set apb_lengths  [scan_stitch_flops [scan_flops_of_clock apb_pclk] {{10 28}} \
                      scan_in\[%d\] scan_out\[%d\] scan_en 40.0 {*stage1*}]
puts "place: core chains of $core_lengths flops, APB chain of $apb_lengths"
set stream [open $out_dir/reports/scan_chains.txt w]
puts $stream "core $core_lengths"
puts $stream "apb $apb_lengths"
close $stream
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

# Each clamp stands just outside the bank pin that it reads, on the side
# where the pin lies.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match "u_clamp*" [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    # Back through the buffers that timing-driven placement put before it
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
    }
    foreach iterm [$net getITerms] {
        set bank [$iterm getInst]
        if {[[$bank getMaster] getName] ne "mfe_bank"} continue
        set box [$iterm getBBox]
        set bank_box [$bank getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] - [$bank_box xMin] < [$bank_box xMax] - [$box xMax]} {
            set x [expr {[$bank_box xMin] - [um $clamp_offset_um] - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {[$bank_box xMax] + [um $clamp_offset_um]}]
        }
        $inst setLocation $x $y
        incr moved
    }
}
puts "place: $moved clamps put beside their bank pins"

estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $out_dir/reports/3_place.timing
puts "place: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 3_place
write_verilog $out_dir/3_place.v
flow_gates $out_dir/reports/3_place.gates $gate_async_endpoints
