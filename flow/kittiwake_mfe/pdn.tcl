# ============================================================================
# pdn.tcl
# Top supply taps, bars, bank straps and cell grid
# ============================================================================

source flow/lib/setup.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/1_floorplan.odb $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set die   [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The switched banks take VDD_SW on their own supply pins, so no bank's grid
# carries another domain's current.
set switched_pattern "^([join $top_switched_banks |])\$"
add_global_connection -net VDD    -inst_pattern "^(?!([join $top_switched_banks |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $switched_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bank lattice
# ----------------------------------------------------------------------------
# Every bank carries its TopMetal1 supply straps at one pitch, VSS and VDD
# alternating. The lattice of those centres, continued over the columns and
# the south band, places every TopMetal1 and TopMetal2 strap of the top.
proc strap_centres {inst pin_name} {
    set centres {}
    set box [$inst getBBox]
    set iterm [$inst findITerm $pin_name]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
            if {[$shape yMax] - [$shape yMin] < [$box dy] / 2} continue
            lappend centres [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

set first_bank [$block findInst [lindex $top_banks 0]]
set vss_centres [strap_centres $first_bank VSS]
set vdd_centres [strap_centres $first_bank VDD]
set pitch [expr {[lindex $vss_centres 1] - [lindex $vss_centres 0]}]
if {[um $pdn_lattice_pitch] != $pitch || [lindex $vdd_centres 0] - [lindex $vss_centres 0] != $pitch / 2} {
    error "pdn: bank straps off the lattice of $pdn_lattice_pitch um"
}
set bank_box [$first_bank getBBox]
set bank_x1 [$bank_box xMin]
set bank_x2 [$bank_box xMax]
puts "pdn: bank lattice of [llength $vss_centres] VSS and [llength $vdd_centres] VDD straps, pitch [dbu_to_um $pitch] um"

# Lattice positions over the die, each with its kind
set half_tm2 [expr {[um $pdn_tm2_width] / 2}]
set x0 [expr {[lindex $vss_centres 0] % $pitch}]
set lattice {}
for {set x [expr {$x0 % ($pitch / 2)}]} {$x + $half_tm2 < $width} {incr x [expr {$pitch / 2}]} {
    if {$x - $half_tm2 < 0} continue
    set kind [expr {(($x - [lindex $vss_centres 0]) / ($pitch / 2)) % 2 ? "power" : "ground"}]
    set over_bank [expr {$x > $bank_x1 && $x < $bank_x2}]
    lappend lattice [list $x $kind $over_bank]
}

# Taps in the middle of the north and south edges: the VSS strap nearest the
# middle, and a VDD trunk halfway to the next VDD strap on the middle's side.
# The VSS strap can stand up to a quarter pitch from the middle, and a trunk
# always to its east stood 39 um from it on the Release 1.3 outline.
set middle [expr {$width / 2}]
set middle_vss ""
foreach position $lattice {
    lassign $position x kind
    if {$kind eq "ground" && ($middle_vss eq "" || abs($x - $middle) < abs($middle_vss - $middle))} {
        set middle_vss $x
    }
}
set trunk_side [expr {$middle >= $middle_vss ? 1 : -1}]
set trunk_x [expr {$middle_vss + $trunk_side * $pitch / 4}]

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------
# South of the rows VDD lies next to the edge and VSS above it, both on
# TopMetal1. Each TopMetal2 strap lands on its own bar and crosses the other
# one. North of u_bank0 the VDD_SW bar joins the four taps on TopMetal2 with
# TopMetal1 beneath it, and drops to TopMetal1 alone where the middle VSS
# strap and VDD trunk leave the north edge.
set gap [um $pdn_bar_gap]
set vdd_bar_y1 [um 1.0]
set vdd_bar_y2 [expr {$vdd_bar_y1 + [um $pdn_south_bar]}]
set vss_bar_y1 [expr {$vdd_bar_y2 + $gap}]
set vss_bar_y2 [expr {$vss_bar_y1 + [um $pdn_south_bar]}]
if {$vss_bar_y2 + $gap > [um $top_south_strip]} {
    error "pdn: south bars do not fit the strip"
}

set north_strip_y [[[$block findInst [lindex $top_banks 0]] getBBox] yMax]
set north_bar_y1 [expr {$height - [um $pdn_north_bar]}]
set bar_x1 [expr {$width / 8 - [um $pdn_tap_width]}]
set bar_x2 [expr {7 * $width / 8 + [um $pdn_tap_width]}]
set cross_x1 [expr {min($middle_vss - $half_tm2, $trunk_x - [um $pdn_trunk_width] / 2) - $gap}]
set cross_x2 [expr {max($middle_vss + $half_tm2, $trunk_x + [um $pdn_trunk_width] / 2) + $gap}]
if {$north_bar_y1 - $gap < $north_strip_y + [um 1.0]} {
    error "pdn: north bar does not fit the margin"
}

# ----------------------------------------------------------------------------
# Cell grid of the top
# ----------------------------------------------------------------------------
# Rails climb to TopMetal1 straps on the lattice. The straps stay out of the
# supply strips, where the bars run on TopMetal1.
set strip_blocks [list \
    [odb::dbObstruction_create $block $tm1 0 0 $width $vss_bar_y2] \
    [odb::dbObstruction_create $block $tm1 [expr {$bar_x1 - $gap}] [expr {$north_bar_y1 - $gap}] [expr {$bar_x2 + $gap}] $height]]

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $pdn_tm1_width \
    -pitch [dbu_to_um $pitch] -offset [expr {[dbu_to_um $x0] - $pdn_tm1_width / 2}] \
    -starts_with GROUND
# The rows of the channel between the switched banks lie under VDD_SW
# straps only, so their VDD came along the Metal1 rails from the columns
# and dropped 3.6% at the middle. One more VDD stripe under the trunk feeds
# every channel from the middle.
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $pdn_tm1_width -nets VDD \
    -pitch [dbu_to_um $width] -offset [expr {[dbu_to_um $trunk_x] - $pdn_tm1_width / 2}]
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
pdngen

foreach obstruction $strip_blocks {
    odb::dbObstruction_destroy $obstruction
}

# The rails end on the west and east edges, where the grid generator makes
# pins of them. Only the TopMetal2 taps below are the top's supply pins.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
set wires {}
proc swire_of {net_name} {
    if {![dict exists $::wires $net_name]} {
        set net [$::block findNet $net_name]
        $net setSpecial
        dict set ::wires $net_name [odb::dbSWire_create $net ROUTED]
    }
    return [dict get $::wires $net_name]
}

# Rectangles in dbu, kept by net and layer for the vias
set shapes {}
proc supply_rect {net_name layer x1 y1 x2 y2} {
    odb::dbSBox_create [swire_of $net_name] $layer $x1 $y1 $x2 $y2 STRIPE
    dict lappend ::shapes "$net_name [$layer getName]" [list $x1 $y1 $x2 $y2]
}

proc vertical_strap {net_name x half y1 y2} {
    supply_rect $net_name $::tm2 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
}

# Supply pins on TopMetal2, each a rectangle on the die edge
proc supply_tap {net_name x edge} {
    set net [$::block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set half [expr {[um $::pdn_tap_width] / 2}]
    set depth [um $::pdn_tap_length]
    set pin [odb::dbBPin_create $bterm]
    if {$edge eq "north"} {
        odb::dbBox_create $pin $::tm2 [expr {$x - $half}] [expr {$::height - $depth}] [expr {$x + $half}] $::height
    } else {
        odb::dbBox_create $pin $::tm2 [expr {$x - $half}] 0 [expr {$x + $half}] $depth
    }
    $pin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bar shapes
# ----------------------------------------------------------------------------
supply_rect VDD $tm1 [um 1.0] $vdd_bar_y1 [expr {$width - [um 1.0]}] $vdd_bar_y2
supply_rect VSS $tm1 [um 1.0] $vss_bar_y1 [expr {$width - [um 1.0]}] $vss_bar_y2
supply_rect VDD_SW $tm1 $bar_x1 $north_bar_y1 $bar_x2 [expr {$height - [um 0.5]}]
supply_rect VDD_SW $tm2 $bar_x1 $north_bar_y1 $cross_x1 $height
supply_rect VDD_SW $tm2 $cross_x2 $north_bar_y1 $bar_x2 $height

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Over the banks each strap lies above a bank strap of the same net: VSS from
# its bar to the top of u_bank0, VDD_SW from the north bar to the foot of
# u_bank1, and VDD from its bar into the channel below u_bank1, where it
# feeds that channel's rows. Over the columns both nets run the full height.
set switched_foot [[[$block findInst [lindex $top_switched_banks end]] getBBox] yMin]
set cover [um 1.0]
foreach position $lattice {
    lassign $position x kind over_bank
    if {!$over_bank} {
        vertical_strap [expr {$kind eq "ground" ? "VSS" : "VDD"}] $x $half_tm2 0 $height
    } elseif {$kind eq "ground"} {
        if {$x == $middle_vss} {
            vertical_strap VSS $x $half_tm2 0 $height
        } else {
            vertical_strap VSS $x $half_tm2 $vss_bar_y1 [expr {$north_bar_y1 - $gap}]
        }
    } else {
        vertical_strap VDD_SW $x $half_tm2 [expr {$switched_foot - $cover}] [expr {$north_bar_y1 + $cover}]
        vertical_strap VDD $x $half_tm2 $vdd_bar_y1 [expr {$switched_foot - $cover - $gap}]
    }
}
vertical_strap VDD $trunk_x [expr {[um $pdn_trunk_width] / 2}] 0 $height

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set west_vdd ""
set east_vdd ""
set west_vss ""
set east_vss ""
foreach position $lattice {
    lassign $position x kind over_bank
    if {$over_bank} continue
    if {$kind eq "power"} {
        if {$west_vdd eq ""} { set west_vdd $x }
        set east_vdd $x
    } else {
        if {$west_vss eq ""} { set west_vss $x }
        set east_vss $x
    }
}
foreach edge {north south} {
    foreach x [list $west_vdd $trunk_x $east_vdd] {
        supply_tap VDD $x $edge
    }
    foreach x [list $west_vss $middle_vss $east_vss] {
        supply_tap VSS $x $edge
    }
}
foreach eighth {1 3 5 7} {
    supply_tap VDD_SW [expr {$eighth * $width / 8}] north
}

# ----------------------------------------------------------------------------
# Vias between TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------
# One array of TopVia2 cuts fills each overlap of a TopMetal2 strap or bar
# with a TopMetal1 shape of the same net: bank straps along their whole
# length, the cell grid's straps and the bars.
set via_rule [$tech findViaGenerateRule viagen67]
foreach index {0 1 2} {
    set layer_rule [$via_rule getViaLayerRule $index]
    set layer_name [[$layer_rule getLayer] getName]
    if {$layer_name eq "TopVia2"} {
        set cut_layer [$layer_rule getLayer]
        set cut_rect [$layer_rule getRect]
        set cut_size [expr {[$cut_rect xMax] - [$cut_rect xMin]}]
        set cut_pitch [lindex [$layer_rule getSpacing] 1]
    } else {
        dict set enclosure $layer_name [lindex [$layer_rule getEnclosure] 1]
    }
}
set via_defs {}
proc via_array {net_name x1 y1 x2 y2} {
    set enclose [expr {max([dict get $::enclosure TopMetal1], [dict get $::enclosure TopMetal2])}]
    set columns [expr {(($x2 - $x1) - 2 * $enclose - $::cut_size) / $::cut_pitch + 1}]
    set rows [expr {(($y2 - $y1) - 2 * $enclose - $::cut_size) / $::cut_pitch + 1}]
    if {$columns < 1 || $rows < 1} { return 0 }
    set name "topvia2_${columns}x${rows}"
    if {![dict exists $::via_defs $name]} {
        set params [odb::dbViaParams]
        $params setBottomLayer $::tm1
        $params setCutLayer $::cut_layer
        $params setTopLayer $::tm2
        $params setXCutSize $::cut_size
        $params setYCutSize $::cut_size
        $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
        $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
        foreach side {X Y} {
            $params set${side}BottomEnclosure [dict get $::enclosure TopMetal1]
            $params set${side}TopEnclosure [dict get $::enclosure TopMetal2]
        }
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule $::via_rule
        $via setViaParams $params
        dict set ::via_defs $name $via
    }
    set centre_x [expr {(($x1 + $x2) / 2 / 5) * 5}]
    set centre_y [expr {(($y1 + $y2) / 2 / 5) * 5}]
    odb::dbSBox_create [swire_of $net_name] [dict get $::via_defs $name] $centre_x $centre_y STRIPE
    return 1
}

# TopMetal1 shapes by net: the banks' supply pins and every TopMetal1 box
set lower {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
        error "pdn: [$inst getName] is not in R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                # The short tabs at each end repeat the strap.
                if {[$shape yMax] - [$shape yMin] < [[$inst getBBox] getDY] / 2} continue
                set rect [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                               [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
                dict lappend lower [[$iterm getNet] getName] $rect
            }
        }
    }
}
foreach net_name {VDD VSS VDD_SW} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend lower $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set arrays 0
foreach net_name {VDD VSS VDD_SW} {
    if {![dict exists $shapes "$net_name TopMetal2"] || ![dict exists $lower $net_name]} continue
    foreach upper [dict get $shapes "$net_name TopMetal2"] {
        lassign $upper ux1 uy1 ux2 uy2
        foreach rect [lsort -unique [dict get $lower $net_name]] {
            lassign $rect lx1 ly1 lx2 ly2
            set x1 [expr {max($ux1, $lx1)}]
            set y1 [expr {max($uy1, $ly1)}]
            set x2 [expr {min($ux2, $lx2)}]
            set y2 [expr {min($uy2, $ly2)}]
            if {$x1 < $x2 && $y1 < $y2} {
                incr arrays [via_array $net_name $x1 $y1 $x2 $y2]
            }
        }
    }
}
puts "pdn: $arrays via arrays between TopMetal1 and TopMetal2"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS VDD_SW} {
    check_power_grid -net $net_name
}

flow_save $out_dir 2_pdn
