# ============================================================================
# check_floorplan.tcl
# Placed bank against the floorplan and scan targets
# ============================================================================

# The specification's targets
set target_utilization   0.53
set utilization_margin   0.03
set target_chain_limit   800
set target_macro_gap     30.0
set target_signal_top    Metal5
set target_supply_layer  TopMetal1
set target_orientation   R0
set target_spare_pattern spare_*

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
foreach lef [list $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) {*}$::env(FLOW_SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/mfe_bank/settings.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: bad input $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um_of {value} { expr {double($value) / $::dbu} }
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um_of [$master getWidth]] * [um_of [$master getHeight]]}]
}
set core_area [expr {[um_of [$core dx]] * [um_of [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    "[format %.3f $utilization] against [format %.2f $target_utilization] +- $utilization_margin"
verdict [expr {$bank_utilization == $target_utilization}] utilization_setting \
    "flow aims at $bank_utilization"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap pair [lsort -integer -index 0 $macros] {lindex $pair 1}]
set expected [lmap {master index} $bank_macro_row {set master}]
set found [lmap inst $macros {[$inst getMaster] getName}]
verdict [expr {$found eq $expected}] macro_order "west to east: $found"

set previous_end ""
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $target_orientation}] macro_orientation/$name [$inst getOrient]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed/$name [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict $inside macro_inside/$name "within the core"
    set north_gap [um_of [expr {[$core yMax] - [$box yMax]}]]
    verdict [expr {$north_gap < $bank_row_height}] macro_north/$name "[format %.2f $north_gap] um below the north edge"
    if {$previous_end ne ""} {
        set gap [um_of [expr {[$box xMin] - $previous_end}]]
        verdict [expr {$gap >= $target_macro_gap - 0.5}] macro_gap/$name "[format %.2f $gap] um"
    }
    set previous_end [$box xMax]

    # Keep-out: a blockage covers the halo, and no cell stands in it
    set x1 [expr {[$box xMin] - round($bank_halo_side * $dbu)}]
    set x2 [expr {[$box xMax] + round($bank_halo_side * $dbu)}]
    set y1 [expr {[$box yMin] - round($bank_halo_south * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$b xMin] <= $x1 && [$b xMax] >= $x2 && [$b yMin] <= $y1 && [$b yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    verdict $covered keep_out/$name "halo of $bank_halo_side um, $bank_halo_south um south"
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set o [$other getBBox]
        if {[$o xMax] > $x1 && [$o xMin] < $x2 && [$o yMax] > $y1 && [$o yMin] < [$box yMax]} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] keep_out_clear/$name "$intruders cells inside"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[$shape xMin] <= [$die xMin]} { return west }
            if {[$shape xMax] >= [$die xMax]} { return east }
            if {[$shape yMin] <= [$die yMin]} { return south }
            if {[$shape yMax] >= [$die yMax]} { return north }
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
set signal_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge [edge_of $bterm]
    if {[matches_any $name $bank_west_ports]} {
        set wanted west
    } elseif {[matches_any $name $bank_east_ports]} {
        set wanted east
    } elseif {$name eq $bank_clock_port} {
        set wanted south
    } else {
        set wanted "no rule"
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, wanted $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend signal_layers [[$shape getTechLayer] getName]
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

set clock [$block findBTerm $bank_clock_port]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set clock_offset [um_of [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMax] - [$die xMin]) / 2}]]
verdict [expr {abs($clock_offset) < 5.0}] clock_pin_middle "[format %.2f $clock_offset] um from the middle of the south edge"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
set highest 0
foreach layer [lsort -unique $signal_layers] {
    set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
}
verdict [expr {$highest <= $top_level}] pin_layers "signal pins on [lsort -unique $signal_layers]"
lassign [split $place_signal_layers -] low high
verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] routing_layers "flow routes $place_signal_layers"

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
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through SCD and Q to a port.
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
            set mterm_name [[$pin getMTerm] getName]
            if {$mterm_name in {A CLK}} { set input $pin }
        }
        if {$input eq ""} { return none }
        set net [$input getNet]
    }
    return none
}

# Buffers and inverter pairs that repair puts on a chain are passed through.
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

proc reaches_port {net name} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return 0
}

set chained {}
set chain_lengths {}
set outputs_ok 1
set domains_ok 1
set ends_ok 1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        set inst [next_on_chain $net $chained]
        if {$inst eq ""} break
        dict set chained [$inst getName] $chain
        incr length
        lappend clocks [clock_root [$inst findITerm CLK]]
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    lappend chain_lengths $length
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} { set outputs_ok 0 }
    if {[llength [lsort -unique $clocks]] > 1} { set domains_ok 0 }
    if {[matches_any $last $scan_avoid_ends]} { set ends_ok 0 }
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
verdict [expr {[llength $chain_lengths] == 6}] chain_count "[llength $chain_lengths] chains"
verdict [expr {[tcl::mathfunc::max 0 {*}$chain_lengths] <= $target_chain_limit && $scan_chain_limit <= $target_chain_limit}] chain_length \
    "lengths $chain_lengths, flow limit $scan_chain_limit"
verdict [expr {[dict size $chained] == $flops}] chain_cover "[dict size $chained] of $flops flops on a chain"
verdict $outputs_ok chain_outputs "every chain ends at its own scan output"
verdict $domains_ok chain_domain "every chain on one clock, bank on one supply"
verdict $ends_ok chain_ends "no chain ends on a synchronizer's first stage"

# Flops without scan pins, which no chain can take, must all be spares,
# because a functional flop left plain would escape the chain count above.
set stray [lsearch -all -inline -not -glob $plain $target_spare_pattern]
verdict [expr {[llength $stray] == 0}] plain_flops \
    "[llength $plain] flops without scan, [llength $stray] not spares [lrange $stray 0 4]"

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
