# ============================================================================
# floorplan.tcl
# Top outline, bank stack and pins by interface
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design kittiwake_mfe
flow_read_sdc $::env(FLOW_SDC)
flow_wire_rc

# Synthesis buffered its large nets without places to go by. Placement
# and repair build those trees again where the cells stand.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width follows from the columns and the bank, the height is half of it,
# and what the south band, banks and channels leave over is the north margin.
set block [ord::get_db_block]
set bank_master [[$block findInst [lindex $top_banks 0]] getMaster]
set bank_width  [dbu_to_um [$bank_master getWidth]]
set bank_height [dbu_to_um [$bank_master getHeight]]
set width  [expr {$top_west_column + $bank_width + $top_east_column}]
set height [expr {$width / 2.0}]
set north_margin [expr {$height - $top_south_band - 4 * $bank_height - 3 * $top_channel}]
if {$north_margin < $top_north_margin_min} {
    error "floorplan: north margin of [format %.2f $north_margin] um leaves no room for the VDD_SW bar"
}
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um, north margin [format %.2f $north_margin] um"

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 wires need their width and spacing between centres, more than
# the LEF's pitch, so its tracks take that step and the global routes count
# only tracks that the router can fill side by side.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set y [expr {$height - $north_margin - $bank_height}]
foreach name $top_banks {
    place_fixed_macro [$block findInst $name] $top_west_column $y R0
    puts "floorplan: $name at ($top_west_column, [format %.2f $y]) R0"
    set y [expr {$y - $bank_height - $top_channel}]
}
cut_rows -halo_width_x $top_bank_halo -halo_width_y $top_bank_halo

# The supply bars run where no row is.
set north_edge [um [expr {$height - $north_margin}]]
set south_edge [um $top_south_strip]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $north_edge || [$box yMin] < $south_edge} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows taken off the supply strips"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_matching $top_west_ports]  -region left:*
set_io_pin_constraint -pin_names [ports_matching $top_east_ports]  -region right:*
set_io_pin_constraint -pin_names [ports_matching $top_south_ports] -region bottom:*
place_pins -hor_layers $top_pin_layer_h -ver_layers $top_pin_layer_v -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
puts "floorplan: [scan_swap_flops] flops swapped for scan flops"

flow_save $out_dir 1_floorplan
