# ============================================================================
# check_floorplan_top.tcl
# Placed or routed top against floorplan and scan targets
# ============================================================================

# The specification's targets and the plan's regions
set target_ratio         2.0
set target_west_column   180.0
set target_east_column   300.0
set target_south_band    160.0
set target_channel_max   40.0
set target_chain_limit   800
set target_signal_top    TopMetal1
set target_supply_layer  TopMetal2
set target_orientation   R0
set target_banks         {u_bank0 u_bank1 u_bank2 u_bank3}
set target_top_chains    {{6 24} {7 25} {8 26} {9 27} {10 28}}
set target_bank_inputs   {0 1 2 3 4 5}
set target_bank_outputs  24
set target_west_ports    {req_*}
set target_east_ports    {rsp_*}
set target_south_ports   {apb_* saf_* pwr_* scan_* clk rst_n}
set target_sync_first    {*stage1*}
set target_spare_pattern spare_*
set grid_tolerance_um    1.0
set tap_reach_um         80.0

set failures 0
set passes 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passes
        puts "PASS $item: $detail"
    } else {
        incr ::failures
        puts "FAIL $item: $detail"
    }
}

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------
foreach lef [list $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) {*}$::env(FLOW_SRAM_LEFS) $::env(FLOW_BANK_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/kittiwake_mfe/settings.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: bad input $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um_of {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set die_width  [um_of [$die dx]]
set die_height [um_of [$die dy]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - $target_ratio) <= 0.001}] outline \
    "[format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.4f $ratio]"

# ----------------------------------------------------------------------------
# Banks, columns, band and channels
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mfe_bank"} {
        lappend banks [list [[$inst getBBox] yMax] $inst]
    }
}
set banks [lmap pair [lsort -integer -decreasing -index 0 $banks] {lindex $pair 1}]
set found [lmap inst $banks {$inst getName}]
verdict [expr {$found eq $target_banks}] bank_order "north to south: $found"

set previous ""
foreach inst $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $target_orientation}] bank_orientation/$name [$inst getOrient]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] bank_fixed/$name [$inst getPlacementStatus]
    set west [um_of [expr {[$box xMin] - [$die xMin]}]]
    set east [um_of [expr {[$die xMax] - [$box xMax]}]]
    verdict [expr {abs($west - $target_west_column) <= $grid_tolerance_um}] west_column/$name \
        "[format %.2f $west] um against $target_west_column"
    verdict [expr {abs($east - $target_east_column) <= $grid_tolerance_um}] east_column/$name \
        "[format %.2f $east] um against $target_east_column"
    if {$previous ne ""} {
        set channel [um_of [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
        verdict [expr {$channel > 0 && $channel <= $target_channel_max}] channel/[$previous getName]/$name \
            "[format %.2f $channel] um, at most $target_channel_max"
    }
    set previous $inst
}
if {[llength $banks]} {
    set south [um_of [expr {[[[lindex $banks end] getBBox] yMin] - [$die yMin]}]]
    verdict [expr {abs($south - $target_south_band) <= $grid_tolerance_um}] south_band \
        "[format %.2f $south] um against $target_south_band"
    set north [um_of [expr {[$die yMax] - [[[lindex $banks 0] getBBox] yMax]}]]
    verdict [expr {$north >= $top_north_margin_min}] north_margin \
        "[format %.2f $north] um for the VDD_SW bar, at least $top_north_margin_min"
}
verdict [expr {$top_west_column == $target_west_column && $top_east_column == $target_east_column \
               && $top_south_band == $target_south_band && $top_channel <= $target_channel_max}] region_settings \
    "flow sets columns $top_west_column and $top_east_column, band $top_south_band, channels $top_channel um"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
proc edge_of_box {shape} {
    set die [[ord::get_db_block] getDieArea]
    if {[$shape yMin] <= [$die yMin]} { return south }
    if {[$shape yMax] >= [$die yMax]} { return north }
    if {[$shape xMin] <= [$die xMin]} { return west }
    if {[$shape xMax] >= [$die xMax]} { return east }
    return none
}
proc edge_of {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [edge_of_box $shape]
        }
    }
    return none
}
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set misplaced {}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[matches_any $name $target_west_ports]} {
        set wanted west
    } elseif {[matches_any $name $target_east_ports]} {
        set wanted east
    } elseif {[matches_any $name $target_south_ports]} {
        set wanted south
    } else {
        set wanted "no rule"
    }
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, wanted $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend signal_pin_layers [[$shape getTechLayer] getName]
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# VDD and VSS at the corners and the middle of the north and south edges,
# VDD_SW at the eighths of the north edge, all on the supply layer
proc taps_of {net_name} {
    set taps {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { return $taps }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend taps [list [[$box getTechLayer] getName] [edge_of_box $box] \
                                   [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return $taps
}

proc taps_missing {taps wanted reach} {
    set missing {}
    foreach {edge x} $wanted {
        set hit 0
        foreach tap $taps {
            lassign $tap layer tap_edge tap_x
            if {$layer eq $::target_supply_layer && $tap_edge eq $edge && abs($tap_x - $x) <= $reach} {
                set hit 1
            }
        }
        if {!$hit} { lappend missing "$edge at [format %.0f [um_of $x]] um" }
    }
    return $missing
}

set width [$die xMax]
set reach [expr {round($tap_reach_um * $dbu)}]
set rail_places [list north 0 north [expr {$width / 2}] north $width south 0 south [expr {$width / 2}] south $width]
foreach net_name {VDD VSS} {
    set taps [taps_of $net_name]
    set missing [taps_missing $taps $rail_places $reach]
    verdict [expr {[llength $taps] == 6 && [llength $missing] == 0}] taps/$net_name \
        "[llength $taps] taps[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
}
set taps [taps_of VDD_SW]
set eighths {}
foreach eighth {1 3 5 7} {
    lappend eighths north [expr {$eighth * $width / 8}]
}
set missing [taps_missing $taps $eighths [expr {round(1.0 * $dbu)}]]
verdict [expr {[llength $taps] == 4 && [llength $missing] == 0}] taps/VDD_SW \
    "[llength $taps] taps[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
proc highest_level {layers} {
    set highest 0
    foreach layer $layers {
        set highest [expr {max($highest, [[$::tech findLayer $layer] getRoutingLevel])}]
    }
    return $highest
}
set signal_pin_layers [lsort -unique $signal_pin_layers]
verdict [expr {[highest_level $signal_pin_layers] <= $top_level}] pin_layers "signal pins on $signal_pin_layers"
set flow_layers {}
foreach setting {place_signal_layers place_long_net_layers} {
    lappend flow_layers [lindex [split [set $setting] -] end]
}
if {[info exists route_top_layer]} {
    lappend flow_layers $route_top_layer
}
verdict [expr {[highest_level $flow_layers] <= $top_level}] routing_layers "flow routes signals up to [lsort -unique $flow_layers]"

# Wires of a routed layout, by net kind
# The layers come from the DEF's NETS section, since the database's wires
# can't be walked shape by shape from Tcl.
set signal_wire_layers {}
set wired 0
set stream [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {\+ ROUTED (\S+)} $line -> layer]} {
        incr wired
        dict set signal_wire_layers $layer 1
    } elseif {[regexp {^\s+NEW (\S+)} $line -> layer]} {
        dict set signal_wire_layers $layer 1
    }
}
close $stream
set signal_wire_layers [lsort [dict keys $signal_wire_layers]]
verdict [expr {[highest_level $signal_wire_layers] <= $top_level}] signal_wires \
    "$wired routed signal nets, on [expr {$wired ? $signal_wire_layers : {no layer yet}}]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $target_supply_layer}] supply_pins "on $supply_layers"

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through SCD and Q to its output.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return none }
        set input ""
        foreach pin [$driver getITerms] {
            if {[[$pin getMTerm] getName] in {A CLK}} { set input $pin }
        }
        if {$input eq ""} { return none }
        set net [$input getNet]
    }
    return none
}

proc supply_of {inst} {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return none }
    return [[$iterm getNet] getName]
}

# Buffers, delay cells and inverter pairs that repair puts on a chain are
# passed through.
proc next_on_chain {net seen} {
    set queue [list [list $net 0]]
    for {set step 0} {$step < 256 && [llength $queue]} {incr step} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && !$inverted && ![dict exists $seen [$inst getName]]} {
                return $inst
            }
            if {$pin ne "A"} continue
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue [list $out $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {!$inverted}]] }
            }
        }
    }
    return ""
}

# The ports that a net reaches in its own polarity through buffers, delay
# cells, inverters and the switched banks' clamps, and the flops met on the
# way
proc ports_reached {net} {
    set ports {}
    set flops 0
    set queue [list [list $net 0]]
    for {set step 0} {$step < 256 && [llength $queue]} {incr step} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                incr flops
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set name [$master getName]
            if {$pin ne "A"} continue
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] \
                    || [string match sg13g2_and2_* $name]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue [list $out $inverted] }
            } elseif {[string match sg13g2_inv_* $name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {!$inverted}]] }
            }
        }
    }
    return [list $ports $flops]
}

set chained {}
set lengths {}
set faults {}
foreach pair $target_top_chains {
    lassign $pair in_index out_index
    set port [$block findBTerm "scan_in\[$in_index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set supplies {}
    set last ""
    while {$net ne "NULL"} {
        set inst [next_on_chain $net $chained]
        if {$inst eq ""} break
        dict set chained [$inst getName] 1
        incr length
        lappend clocks [clock_root [$inst findITerm CLK]]
        lappend supplies [supply_of $inst]
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    set out_name "scan_out\[$out_index\]"
    if {$net eq "NULL" || [lsearch -exact [lindex [ports_reached $net] 0] $out_name] < 0} {
        lappend faults "chain $in_index does not reach $out_name"
    }
    if {$length == 0} {
        lappend faults "chain $in_index holds no flop"
    }
    if {[llength [lsort -unique $clocks]] > 1} {
        lappend faults "chain $in_index on clocks [lsort -unique $clocks]"
    }
    if {[llength [lsort -unique $supplies]] > 1} {
        lappend faults "chain $in_index on supplies [lsort -unique $supplies]"
    }
    if {[matches_any $last $target_sync_first]} {
        lappend faults "chain $in_index ends on $last"
    }
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        lappend plain [$inst getName]
    }
}
verdict [expr {[tcl::mathfunc::max 0 {*}$lengths] <= $target_chain_limit}] chain_length "top chains of $lengths flops"
verdict [expr {[dict size $chained] == $flops}] chain_cover "[dict size $chained] of $flops top flops on a chain"
verdict [expr {[llength $faults] == 0}] chain_paths \
    "[llength $lengths] chains, each on one clock and one supply to its own output[expr {[llength $faults] ? {: } : {}}][join [lrange $faults 0 3] {, }]"

# Flops without scan pins, which no chain can take, must all be spares,
# because a functional flop left plain would escape the chain count above.
set stray [lsearch -all -inline -not -glob $plain $target_spare_pattern]
verdict [expr {[llength $stray] == 0}] plain_flops \
    "[llength $plain] top flops without scan, [llength $stray] not spares [lrange $stray 0 4]"

# ----------------------------------------------------------------------------
# Scan chains of the banks
# ----------------------------------------------------------------------------
# The banks share their scan inputs, and every bank scan output reaches a
# scan output of its own with no flop of the top on the way. The chains'
# lengths are the bank's own check.
set faults {}
foreach index $target_bank_inputs {
    set port [$block findBTerm "scan_in\[$index\]"]
    set reached {}
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set queue [list [$port getNet]]
        for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$index\]"} {
                    lappend reached [$inst getName]
                } elseif {[[$iterm getMTerm] getName] eq "A"} {
                    set master_name [[$inst getMaster] getName]
                    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
                        lappend queue [[$inst findITerm X] getNet]
                    } elseif {[string match sg13g2_inv_* $master_name]} {
                        lappend queue [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
    }
    if {[lsort $reached] ne [lsort $target_banks]} {
        lappend faults "scan_in\[$index\] reaches [lsort $reached]"
    }
}
set outputs {}
foreach inst $banks {
    foreach iterm [$inst getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set where "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend faults "$where open"
            continue
        }
        lassign [ports_reached $net] ports flops_met
        set ports [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $ports] != 1 || $flops_met} {
            lappend faults "$where reaches [llength $ports] scan outputs past $flops_met flops"
        } else {
            lappend outputs [lindex $ports 0]
        }
    }
}
set distinct [llength [lsort -unique $outputs]]
verdict [expr {[llength $faults] == 0 && $distinct == $target_bank_outputs}] bank_chains \
    "$distinct bank chains on their own outputs[expr {[llength $faults] ? {: } : {}}][join [lrange $faults 0 3] {, }]"

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
