# ============================================================================
# floorplan.tcl
# Bank outline, macro row, keep-outs, pins and scan swap
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design mfe_bank
flow_read_sdc $::env(FLOW_SDC)
flow_wire_rc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area once the flops are scan flops, grown for the tree and hold repair
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $scan_twins $master_name]} {
        set master [$db findMaster [dict get $scan_twins $master_name]]
    }
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $bank_later_growth + $macro_area) / $bank_utilization}]

# The top's outline is 2:1, so W + 480 = 2 (4 H + 90 + 160), or W = 8 H + 20.
set side_columns [expr {$top_west_column + $top_east_column}]
set fixed_height [expr {3 * $top_channel + $top_south_band}]
set slope  [expr {8.0}]
set offset [expr {2 * $fixed_height - $side_columns}]
set height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
set height [expr {ceil($height / $bank_row_height) * $bank_row_height}]
set width  [expr {ceil(($slope * $height + $offset) / $bank_site_width) * $bank_site_width}]

# The macro row with room for logic at both ends sets the least width.
set row_length [expr {[llength $bank_macro_row] / 2 - 1}]
set row_length [expr {$row_length * $bank_macro_gap}]
foreach {master index} $bank_macro_row {
    set row_length [expr {$row_length + [dbu_to_um [[$db findMaster $master] getWidth]]}]
}
set least_width [expr {$row_length + 2 * $bank_row_margin}]
if {$width < $least_width} {
    set width  [expr {ceil($least_width / $bank_site_width) * $bank_site_width}]
    set height [expr {ceil($core_area / $width / $bank_row_height) * $bank_row_height}]
    puts "floorplan: width set by the macro row, outline no longer 2:1 at the top"
}

puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.2f $width] x [format %.2f $height] um"

# The rails stop short of the west and east edges, so the supply pins stay on
# TopMetal1 alone.
set die_width [expr {$width + 2 * $bank_core_inset}]
initialize_floorplan -die_area "0 0 $die_width $height" \
    -core_area "$bank_core_inset 0 [expr {$width + $bank_core_inset}] $height" -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
set row_masters {}
foreach {master index} $bank_macro_row {
    set instances [instances_of_master $master]
    if {$index >= [llength $instances]} {
        error "floorplan: no instance $index of $master"
    }
    lappend row_masters [lindex $instances $index]
}
set x [expr {$bank_core_inset + floor(($width - $row_length) / 2 / $bank_site_width) * $bank_site_width}]

set macro_boxes {}
foreach inst $row_masters {
    set master_width  [dbu_to_um [[$inst getMaster] getWidth]]
    set master_height [dbu_to_um [[$inst getMaster] getHeight]]
    set y [expr {floor(($height - $master_height) / $bank_row_height) * $bank_row_height}]
    place_fixed_macro $inst $x $y R0
    lappend macro_boxes [list $x $y [expr {$x + $master_width}] [expr {$y + $master_height}]]
    puts "floorplan: [$inst getName] [[$inst getMaster] getName] at ($x, $y) R0"
    set x [expr {ceil(($x + $master_width + $bank_macro_gap) / $bank_site_width) * $bank_site_width}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo_south -row_min_width $bank_row_min_width

# Each macro is kept clear by its halo, and the gaps between macros are kept
# clear whole because their rows are too short to use.
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    keep_out [expr {$x1 - $bank_halo_side}] [expr {$y1 - $bank_halo_south}] \
             [expr {$x2 + $bank_halo_side}] $height
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set clock_x [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name $bank_clock_port -layer $bank_pin_layer_v \
    -location [list $clock_x 0.0] -pin_size {0.3 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_matching $bank_west_ports] -region left:*
set_io_pin_constraint -pin_names [ports_matching $bank_east_ports] -region right:*
place_pins -hor_layers $bank_pin_layer_h -ver_layers $bank_pin_layer_v -min_distance 2 -min_distance_in_tracks

# Return pins one cell row apart
# The pin placer packs the east pins at its least spacing over about a
# quarter of the edge, where the top's clamps and status registers then
# crowd its east column. The pins keep the placer's order and are spread
# evenly about the middle of the edge.
set block [ord::get_db_block]
set east_pins {}
foreach name [ports_matching $bank_east_ports] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend east_pins [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set east_pins [lsort -integer -index 1 $east_pins]
set tracks_apart [expr {round($bank_east_pin_step / $bank_track_step)}]
set span [expr {([llength $east_pins] - 1) * $tracks_apart}]
set track [expr {round(($height / $bank_track_step - $span) / 2)}]
if {$track < $tracks_apart} {
    error "floorplan: [llength $east_pins] east pins do not fit the edge at $bank_east_pin_step um"
}
foreach pin $east_pins {
    place_pin -pin_name [lindex $pin 0] -layer $bank_pin_layer_h \
        -location [list $die_width [expr {$track * $bank_track_step}]] \
        -pin_size $bank_east_pin_size -force_to_die_boundary
    incr track $tracks_apart
}
puts "floorplan: [llength $east_pins] east pins $bank_east_pin_step um apart"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
puts "floorplan: [scan_swap_flops] flops swapped for scan flops"
puts "floorplan: utilization [format %.3f [flow_utilization]] before the tree and repair"

flow_save $out_dir 1_floorplan
