# ============================================================================
# place.tcl
# Top placement by region, cells at the bank pins, scan and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/gates.tcl
source flow/lib/spares.tcl
source flow/lib/ports.tcl
source flow/kittiwake_mfe/settings.tcl
source tools/layout_hooks.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/2_pdn.odb $::env(FLOW_SDC)
file mkdir $out_dir/reports

# Repair buffers nets for their limits and timing only. Its default cure of
# crosstalk put a buffer on most bank outputs and into the channel rows,
# which no limit asks for and which overfilled the east column.
hook_no_noise_repair

set_routing_layers -signal $place_signal_layers -clock $place_signal_layers
foreach {layer adjustment} $place_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each unit is held to its column or band by instance path during global
# placement. The column regions are whole columns, far larger than their
# units. Every region is dropped before the cells at the bank pins are set,
# since legalization would keep every other cell out of them and the last
# placement, held to them as well, left the paths through the clamps 4 ns
# longer.
set north_y [expr {[[[$block findInst [lindex $top_banks 0]] getBBox] yMax]}]
set south_y [[[$block findInst [lindex $top_banks end]] getBBox] yMin]
set west_x  [um $top_west_column]
set east_x  [expr {[$die xMax] - [um $top_east_column]}]
set band_y1 [um $top_south_strip]
set region_boxes [dict create \
    west  [list 0 $south_y $west_x $north_y] \
    east  [list $east_x $south_y [$die xMax] $north_y] \
    south [list 0 $band_y1 [$die xMax] $south_y]]

proc unit_of {name units} {
    foreach unit $units {
        if {[string match "$unit/*" $name] || [string match "$unit.*" $name]} {
            return $unit
        }
    }
    return ""
}

# The south band is far longer than its units need, so their region is a
# stretch of it about the middle, sized from their cell area at the
# region's own density.
set south_area 0
foreach inst [$block getInsts] {
    if {[unit_of [$inst getName] [dict get $top_region_units south]] ne ""} {
        set master [$inst getMaster]
        set south_area [expr {$south_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set south_width [expr {round($south_area / ($south_y - $band_y1) / $place_region_density)}]
set middle_x [expr {[$die xMax] / 2}]
dict set region_boxes south [list [expr {$middle_x - $south_width / 2}] $band_y1 \
                                  [expr {$middle_x + $south_width / 2}] $south_y]
puts "place: south region [format %.0f [dbu_to_um $south_width]] um wide"

set regions {}
foreach {side units} $top_region_units {
    set region [odb::dbRegion_create $block "region_$side"]
    odb::dbBox_create $region {*}[dict get $region_boxes $side]
    lappend regions $region
    set members 0
    foreach inst [$block getInsts] {
        if {[unit_of [$inst getName] $units] ne ""} {
            $region addInst $inst
            incr members
        }
    }
    puts "place: $members cells of [join $units {, }] held to the $side region"
}

# ----------------------------------------------------------------------------
# East keep-outs
# ----------------------------------------------------------------------------
# Bands beside the banks' return pins, over the pins' height with a margin
proc block_return_bands {banks width margin} {
    set block [ord::get_db_block]
    set bands {}
    foreach bank $banks {
        set bank_box [$bank getBBox]
        set pin_ys {}
        foreach iterm [$bank getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            if {[$box xMax] < [$bank_box xMax]} continue
            lappend pin_ys [$box yMin]
        }
        set pin_ys [lsort -integer $pin_ys]
        set y1 [expr {max([lindex $pin_ys 0] - $margin, [$bank_box yMin])}]
        set y2 [expr {min([lindex $pin_ys end] + $margin, [$bank_box yMax])}]
        lappend bands [odb::dbBlockage_create $block [$bank_box xMax] $y1 [expr {[$bank_box xMax] + $width}] $y2]
    }
    return $bands
}

set band_width  [um $place_return_band_width]
set band_margin [um $place_return_band_margin]
set bands [block_return_bands $banks $band_width $band_margin]
puts "place: [llength $bands] return bands of $place_return_band_width um kept clear"

# The channels take cells only in a stretch about the clock pin of the bank
# above, where the clock trunk and the repeaters of the channel's own long
# nets stand. Elsewhere their rows drew repair buffers and spilled logic of
# the columns and the band, whose routes overfilled the channel.
set bank_boxes [lsort -integer -decreasing -index 1 \
                    [lmap bank $banks {list $bank [[$bank getBBox] yMin]}]]
set window [um $place_channel_window]
for {set index 1} {$index < [llength $bank_boxes]} {incr index} {
    set upper_bank [lindex $bank_boxes [expr {$index - 1}] 0]
    set upper [$upper_bank getBBox]
    set lower [[lindex $bank_boxes $index 0] getBBox]
    set clock_box [[$upper_bank findITerm clk] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [expr {$clock_x - $window}] [$upper yMin]
    odb::dbBlockage_create $block [expr {$clock_x + $window}] [$lower yMax] [$lower xMax] [$upper yMin]
}
puts "place: [expr {[llength $bank_boxes] - 1}] channels open only within $place_channel_window um of the clock pins"

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------
global_placement -density $place_density

# Pins follow their logic along the edge of their interface, unless the
# build keeps the pins of an earlier release's layout.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
    puts "place: [ports_pins_from_def $::env(FLOW_PIN_DEF)] pins taken from $::env(FLOW_PIN_DEF)"
} else {
    place_pins -hor_layers $top_pin_layer_h -ver_layers $top_pin_layer_v -min_distance 2 -min_distance_in_tracks
}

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
# A net that kept a scan output's name, such as the constant that the RTL
# tied the port to and that other logic still reads, is renamed, so that it
# does not read as a second driver of the port.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[regsub -all {[^A-Za-z0-9]} $name _]_tied"
        puts "place: net $name renamed [$net getName]"
    }
}
set stream [open $out_dir/reports/scan_chains.txt w]
puts $stream "core $core_lengths"
puts $stream "apb $apb_lengths"
close $stream
global_connect

# ----------------------------------------------------------------------------
# Placement after stitching
# ----------------------------------------------------------------------------
# Placement here only shortens wires. Repair below buffers and sizes for
# timing once the cells at the bank pins stand where they belong.
global_placement -density $place_density -routability_driven

foreach region $regions {
    odb::dbRegion_destroy $region
}

# The cells at the bank pins go into the opened bands.
foreach band $bands {
    odb::dbBlockage_destroy $band
}

# ----------------------------------------------------------------------------
# Cells at the bank pins
# ----------------------------------------------------------------------------
# The bank pin on a net, or beyond the buffers that placement put on it
proc bank_pin_of {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] && [llength $seen] < 16} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return $iterm
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# Puts a cell just outside the bank edge that holds the pin, at its height,
# the given distance away from the edge.
proc place_beside_pin {inst pin distance} {
    set bank_box [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] - [$bank_box xMin] < [$bank_box xMax] - [$box xMax]} {
        set x [expr {[$bank_box xMin] - $distance - [[$inst getMaster] getWidth]}]
    } else {
        set x [expr {[$bank_box xMax] + $distance}]
    }
    $inst setLocation $x $y
}

proc is_clamp {inst} {
    return [expr {[string match "u_clamp*" [$inst getName]] && [$inst findITerm A] ne "NULL" \
                      && ![[$inst getMaster] isSequential]}]
}

# Clamps stand just outside the bank output that they read.
set clamp_distance [um $clamp_offset_um]
set moved 0
foreach inst [$block getInsts] {
    if {![is_clamp $inst]} continue
    set pin [bank_pin_of [[$inst findITerm A] getNet]]
    if {$pin eq ""} continue
    place_beside_pin $inst $pin $clamp_distance
    incr moved
}
puts "place: $moved clamps put beside their bank pins"

# Each clamp group's copy of the isolation flop stands amid its clamps.
foreach inst [$block getInsts] {
    if {![string match "u_clamp*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set group [lindex [split [$inst getName] .] 0]
    set xs {}
    set ys {}
    foreach clamp [$block getInsts] {
        if {[string match "$group.*" [$clamp getName]] && [is_clamp $clamp]} {
            lassign [$clamp getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $ys]} {
        set ys [lsort -integer $ys]
        $inst setLocation [lindex $xs 0] [lindex $ys [expr {[llength $ys] / 2}]]
    }
}

# The bank output or clamp that feeds a register's data pin, through at
# most a few gates
proc source_pin_of {inst} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} {
                    return $iterm
                }
                if {[is_clamp $driver]} {
                    return [bank_pin_of [[$driver findITerm A] getNet]]
                }
                if {[[$driver getMaster] isSequential]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

# The bank input that a register's output reaches through at most a few
# gates, where every such input lies on one bank
proc sink_pin_of {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    set found {}
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    lappend found $iterm
                } elseif {![$master isSequential]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    set banks [lsort -unique [lmap pin $found {[$pin getInst] getName}]]
    return [expr {[llength $banks] == 1 ? [lindex $found 0] : ""}]
}

# Registers of the dispatch and of the top itself stand beside the one bank
# input that they drive, such as dispatch registers and the switched banks'
# reset copies, or else beside the bank output or clamp that they take, such
# as the east column's status registers. They stand one cell further out
# than the clamps.
set register_distance [expr {2 * $clamp_distance + [um 2.0]}]
set driving 0
set reading 0
set pinned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm Q] eq "NULL"} continue
    set name [$inst getName]
    if {![string match "u_dispatch/*" $name] && ([string first / $name] >= 0 || [string match "u_*" $name])} continue
    set pin [sink_pin_of $inst]
    if {$pin ne ""} {
        incr driving
    } else {
        set pin [source_pin_of $inst]
        if {$pin eq ""} continue
        incr reading
    }
    place_beside_pin $inst $pin $register_distance
    lappend pinned $inst
}
puts "place: $driving registers beside the bank inputs that they drive, $reading beside the outputs that they take"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells at the bank pins stay where legalization puts them from here on, and
# the gates between them, such as each clamp group's enable, follow them in
# one more placement from the present places, which also weighs timing.
detailed_placement
foreach inst [$block getInsts] {
    if {[is_clamp $inst] || [string match "u_clamp*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach inst $pinned {
    $inst setPlacementStatus FIRM
}
set bands [block_return_bands $banks $band_width $band_margin]
global_placement -incremental -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each region's clusters spread over the cells of its units. They come after
# stitching, so that no chain takes a spare flop.
set spare_regions {}
foreach {side count} $spare_clusters {
    set patterns {}
    foreach unit [dict get $top_region_units $side] {
        lappend patterns "$unit/*" "$unit.*"
    }
    lappend spare_regions $side $patterns $count
}
set spares [spare_insert $spare_regions $spare_mix $spare_clock_port $spare_tie_limit]
spare_report $out_dir/reports/3_place.spares $spares
puts "place: [llength $spares] spare cells in [expr {[llength $spare_regions] / 3}] regions"

detailed_placement

# Repair puts its buffers into the bands from here on.
foreach band $bands {
    odb::dbBlockage_destroy $band
}

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------
# Nets that run between the columns and the band go on Metal5 and TopMetal1,
# whose resistance per micron is a third and a hundredth of the lower
# layers', so repair buffers them for those layers. The kit's wire values
# leave TopMetal1 out, so they are taken from the technology LEF.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm1_width [dbu_to_um [$tm1 getWidth]]
set_layer_rc -layer TopMetal1 \
    -resistance [expr {[$tm1 getResistance] / $tm1_width / 1000.0}] \
    -capacitance [expr {[$tm1 getCapacitance] * $tm1_width + 2 * [$tm1 getEdgeCapacitance]}]

set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > [um $place_long_net_um]} {
        lappend long_nets [$net getName]
    }
}
set_net_routing -layers $place_long_net_layers [get_nets $long_nets]
puts "place: [llength $long_nets] nets over $place_long_net_um um held to $place_long_net_layers"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Repair sees the routes' own layers, so the long wires on TopMetal1 get no
# buffers that only the lower layers would need. The first routes serve
# the estimates, before repair has split the large nets.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_design -case_ports -max_wire_length $place_max_wire_um
global_connect
detailed_placement

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out_dir/reports/3_place.congestion
estimate_parasitics -global_routing
flow_report_timing $out_dir/reports/3_place.timing
puts "place: utilization [format %.3f [flow_utilization]]"

flow_save $out_dir 3_place
write_verilog $out_dir/3_place.v
flow_gates $out_dir/reports/3_place.gates $gate_async_endpoints
