# ============================================================================
# scan.tcl
# Scan flop swap and stitching by location
# ============================================================================

# Functional flop and its scan twin with a reset
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Replace every functional flop by its twin in place. The scan pins are left
# open until stitching.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![$master isSequential] || [$master isBlock]} continue
        if {![dict exists $::scan_twins $master_name]} {
            if {[lsearch -exact [dict values $::scan_twins] $master_name] < 0 \
                    && ![string match *gcp* $master_name]} {
                lappend unknown "[$inst getName] $master_name"
            }
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$new findITerm $pin] connect $net
        }
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
        incr swapped
    }
    if {[llength $unknown]} {
        error "scan: flops without a scan twin: [lrange $unknown 0 9]"
    }
    return $swapped
}

# Scan flops in the block, with their centres in dbu
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

proc scan_net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A scan output leaves its old net, such as the tie cell's of an RTL that
# holds it at 0. The tie cell goes once nothing else reads it.
proc scan_free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] > 0} return
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers == 0} {
        foreach driver $drivers {
            if {[string match *tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}

# The last flop drives its scan output through a buffer where its own net
# already reaches a port.
proc scan_drive_output {bterm net inst} {
    if {[llength [$net getBTerms]] == 0} {
        $bterm connect $net
        return
    }
    set block [ord::get_db_block]
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"]
    set out [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9]} $name _]_scan"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $bterm connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# Cuts the flops into chains by bands from south to north, and orders each
# band west to east in columns of alternating direction, so each chain runs
# from its scan input on the west edge to its scan output on the east edge.
# Flops whose names match one of the avoid patterns never end a chain.
proc scan_stitch {chain_count in_pattern out_pattern enable_port column_um avoid_patterns} {
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend chains [list $chain $chain]
    }
    return [scan_stitch_flops [scan_flops] $chains $in_pattern $out_pattern $enable_port $column_um $avoid_patterns]
}

# The same for a given set of flops, on chains given as pairs of scan input
# and scan output numbers
proc scan_stitch_flops {flops chains in_pattern out_pattern enable_port column_um avoid_patterns} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set chain_count [llength $chains]
    set enable [scan_net_of_port $enable_port]
    set column [um $column_um]
    set lengths {}

    for {set slot 0} {$slot < $chain_count} {incr slot} {
        lassign [lindex $chains $slot] chain out_index
        set first [expr {$slot * $total / $chain_count}]
        set last  [expr {($slot + 1) * $total / $chain_count - 1}]
        set band [lrange $flops $first $last]

        # Serpentine through columns
        set ordered {}
        foreach flop $band {
            lappend ordered [list {*}$flop [expr {[lindex $flop 1] / $column}]]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 3 $ordered]
        set chained {}
        set current {}
        set index -1
        foreach flop $ordered {
            if {[lindex $flop 3] != $index} {
                if {[llength $current]} {
                    lappend chained {*}[expr {$index % 2 ? [lsort -integer -decreasing -index 2 $current] : [lsort -integer -index 2 $current]}]
                }
                set current {}
                set index [lindex $flop 3]
            }
            lappend current $flop
        }
        lappend chained {*}[expr {$index % 2 ? [lsort -integer -decreasing -index 2 $current] : [lsort -integer -index 2 $current]}]

        # Keep a synchronizer's first stage off the end
        set end [expr {[llength $chained] - 1}]
        while {$end > 0 && [scan_matches [[lindex $chained $end 0] getName] $avoid_patterns]} {
            incr end -1
        }
        if {$end < [llength $chained] - 1} {
            set chained [list {*}[lrange $chained 0 [expr {$end - 1}]] \
                              {*}[lrange $chained [expr {$end + 1}] end] [lindex $chained $end]]
        }

        # Wire the chain
        set previous [scan_net_of_port [format $in_pattern $chain]]
        foreach flop $chained {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }
        set out [$block findBTerm [format $out_pattern $out_index]]
        scan_free_output $out
        scan_drive_output $out $previous [lindex $chained end 0]
        lappend lengths [llength $chained]
    }
    return $lengths
}

proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Clock port that reaches a flop's clock pin through buffers and gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[[$pin getMTerm] getName] in {A CLK}} { set input $pin }
                }
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Scan flops clocked from one port
proc scan_flops_of_clock {port} {
    set found {}
    foreach flop [scan_flops] {
        if {[scan_clock_root [lindex $flop 0]] eq $port} {
            lappend found $flop
        }
    }
    return $found
}
