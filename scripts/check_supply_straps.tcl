# ============================================================================
# check_supply_straps.tcl
# Top supply taps and straps over every bank strap
# ============================================================================

# Largest stretch of a bank strap without TopVia2 cuts above it, and how far
# a tap may lie from its place on the edge
set max_via_gap_um    4.0
set corner_reach_um   80.0
set middle_reach_um   30.0
set eighth_reach_um   1.0
set tap_layer         TopMetal2
set bank_strap_layer  TopMetal1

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
# Design
# ----------------------------------------------------------------------------
foreach lef [list $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) {*}$::env(FLOW_SRAM_LEFS) $::env(FLOW_BANK_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: bad input $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supply shapes by net
# ----------------------------------------------------------------------------
# Straps are TopMetal2 boxes, vias the TopMetal1 to TopMetal2 arrays.
set straps {}
set vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    dict set straps $name {}
    dict set vias $name {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    dict lappend vias $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Largest uncovered stretch of y1..y2 under a list of y intervals
proc largest_gap {y1 y2 intervals} {
    set reach $y1
    set gap 0
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$low > $reach} {
            set gap [expr {max($gap, $low - $reach)}]
        }
        set reach [expr {max($reach, $high)}]
    }
    return [expr {max($gap, $y2 - min($reach, $y2))}]
}

# ----------------------------------------------------------------------------
# Bank straps
# ----------------------------------------------------------------------------
# Every TopMetal1 supply strap of a bank has a TopMetal2 strap of its own net
# above it and cuts along its whole length.
set checked 0
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] origin_x origin_y
    set height [[$inst getBBox] getDY]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on no net"
            continue
        }
        set net_name [$net getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $bank_strap_layer} continue
                if {[$shape yMax] - [$shape yMin] < $height / 2} continue
                set x1 [expr {$origin_x + [$shape xMin]}]
                set x2 [expr {$origin_x + [$shape xMax]}]
                set y1 [expr {$origin_y + [$shape yMin]}]
                set y2 [expr {$origin_y + [$shape yMax]}]
                incr checked
                set where "[$inst getName] $net_name strap at x [format %.2f [expr {double($x1 + $x2) / 2 / $dbu}]]"

                set above {}
                foreach strap [dict get $straps $net_name] {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$sx1 <= $x1 && $sx2 >= $x2} {
                        lappend above [list $sy1 $sy2]
                    }
                }
                if {[largest_gap $y1 $y2 $above] > 0} {
                    lappend faults "$where: no $net_name strap above part of it"
                    continue
                }

                set cuts {}
                foreach via [dict get $vias $net_name] {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} {
                        lappend cuts [list $vy1 $vy2]
                    }
                }
                set gap [largest_gap $y1 $y2 $cuts]
                if {$gap > $max_via_gap_um * $dbu} {
                    lappend faults "$where: [format %.2f [expr {double($gap) / $dbu}]] um without vias"
                }
            }
        }
    }
}
verdict [expr {$checked > 0 && [llength $faults] == 0}] "bank straps" \
    "$checked straps checked, [llength $faults] faults[expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# VDD and VSS at the four corners and the middle of the north and south
# edges, VDD_SW at the eighths of the north edge.
proc taps_of {net_name} {
    set taps {}
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return $taps }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge ""
                if {[$box yMax] == [$::die yMax]} { set edge north }
                if {[$box yMin] == [$::die yMin]} { set edge south }
                lappend taps [list [[$box getTechLayer] getName] $edge [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return $taps
}

proc tap_near {taps edge x reach} {
    foreach tap $taps {
        lassign $tap layer tap_edge tap_x
        if {$layer eq $::tap_layer && $tap_edge eq $edge && abs($tap_x - $x) <= $reach * $::dbu} {
            return 1
        }
    }
    return 0
}

set width [$die dx]
foreach net_name {VDD VSS} {
    set taps [taps_of $net_name]
    set missing {}
    foreach edge {north south} {
        foreach {x reach} [list 0 $corner_reach_um [expr {$width / 2}] $middle_reach_um $width $corner_reach_um] {
            if {![tap_near $taps $edge $x $reach]} {
                lappend missing "$edge at [format %.0f [expr {double($x) / $dbu}]] um"
            }
        }
    }
    verdict [expr {[llength $taps] == 6 && [llength $missing] == 0}] "$net_name taps" \
        "[llength $taps] taps[expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]"
}
set taps [taps_of VDD_SW]
set missing {}
foreach eighth {1 3 5 7} {
    if {![tap_near $taps north [expr {$eighth * $width / 8}] $eighth_reach_um]} {
        lappend missing "$eighth/8"
    }
}
verdict [expr {[llength $taps] == 4 && [llength $missing] == 0}] "VDD_SW taps" \
    "[llength $taps] taps[expr {[llength $missing] ? ", missing at [join $missing {, }] of the width" : ""}]"

puts "check: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
