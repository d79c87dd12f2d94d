# ============================================================================
# spares.tcl
# Spare-cell clusters for metal-only fixes
# ============================================================================

# A spare flop's reset is tied inactive and its data low. Every other input
# goes to the tie cell with fewer loads.
set spare_flop_ties  {RESET_B high D low}
set spare_clock_pin  CLK

# Places of a region's clusters. The cells whose names match the patterns
# span the region along its longer side, with the outer 5% at each end left
# out, since a few cells of a unit stand far off beside a bank pin. The
# span is cut into equal lengths, and each cluster stands at the median
# cell of its length, or at its middle where no cell lies in it.
proc spare_cluster_places {patterns count} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < 20 * $count} {
        error "spares: [llength $points] cells match $patterns, too few for $count clusters"
    }

    set total [llength $points]
    set low_index  [expr {$total / 20}]
    set high_index [expr {$total - 1 - $total / 20}]
    set spans {}
    foreach axis {0 1} {
        set values [lsort -integer [lmap point $points {lindex $point $axis}]]
        lappend spans [list [lindex $values $low_index] [lindex $values $high_index] \
                            [lindex $values [expr {$total / 2}]]]
    }
    set axis [expr {[lindex $spans 0 1] - [lindex $spans 0 0] >= [lindex $spans 1 1] - [lindex $spans 1 0] ? 0 : 1}]
    set other [expr {1 - $axis}]
    lassign [lindex $spans $axis] low high
    set length [expr {double($high - $low) / $count}]

    set places {}
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        set start [expr {$low + $cluster * $length}]
        set end   [expr {$start + $length}]
        set share {}
        foreach point $points {
            set value [lindex $point $axis]
            if {$value >= $start && ($value < $end || ($cluster == $count - 1 && $value <= $end))} {
                lappend share $point
            }
        }
        if {[llength $share]} {
            set middle [expr {[llength $share] / 2}]
            set place [list [lindex [lsort -integer [lmap point $share {lindex $point 0}]] $middle] \
                            [lindex [lsort -integer [lmap point $share {lindex $point 1}]] $middle]]
        } else {
            set place [list 0 0]
            lset place $axis  [expr {round($start + $length / 2)}]
            lset place $other [lindex $spans $other 2]
        }
        lappend places $place
    }
    return $places
}

# One cluster at a place: a tie pair and the mix, named NAME_*. Returns the
# cells that it created.
proc spare_cluster {name x y mix clock_net tie_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set created {}

    # Tie pair
    set ties [dict create]
    foreach {level master pin} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie_$level]
        set net [odb::dbNet_create $block ${name}_$level]
        [$tie findITerm $pin] connect $net
        dict set ties $level [list $net 0]
        lappend created $tie
    }

    # Spares
    foreach {master_name number} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set kind [regsub {^sg13g2_} $master_name {}]
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {[$master isSequential] && $pin eq $::spare_clock_pin} {
                    $iterm connect $clock_net
                    continue
                }
                if {[$master isSequential] && [dict exists $::spare_flop_ties $pin]} {
                    set level [dict get $::spare_flop_ties $pin]
                } else {
                    set level [expr {[lindex [dict get $ties high] 1] < [lindex [dict get $ties low] 1] ? "high" : "low"}]
                }
                lassign [dict get $ties $level] net loads
                $iterm connect $net
                dict set ties $level [list $net [incr loads]]
            }
            if {[$master isSequential] && [[$inst findITerm $::spare_clock_pin] getNet] eq "NULL"} {
                error "spares: $name has a flop without a clock"
            }
            lappend created $inst
        }
    }

    foreach level {high low} {
        set loads [lindex [dict get $ties $level] 1]
        if {$loads > $tie_limit} {
            error "spares: tie $level of $name drives $loads inputs, over the fanout limit of $tie_limit"
        }
    }

    # Out of repair. A spare flop stays free, since the tree builder must
    # move its clock pin onto a leaf net.
    foreach level {high low} {
        [lindex [dict get $ties $level] 0] setDoNotTouch 1
    }
    foreach inst $created {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $created
}

# Clusters in every region, each given as a name, the name patterns of its
# cells and a cluster count. Returns the cells created.
proc spare_insert {regions mix clock_port tie_limit} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set created {}
    foreach {region patterns count} $regions {
        set cluster 0
        foreach place [spare_cluster_places $patterns $count] {
            lappend created {*}[spare_cluster spare_${region}$cluster {*}$place $mix $clock_net $tie_limit]
            incr cluster
        }
    }
    return $created
}

# Count and area of the spares by master, ties included, for the report
proc spare_report {file cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set masters [dict create]
    set total 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters [$master getName]
        set total [expr {$total + $area}]
    }
    set stream [open $file w]
    dict for {name number} $masters {
        puts $stream [format "%-18s %4d" $name $number]
    }
    puts $stream [format "%-18s %4d" cells [llength $cells]]
    puts $stream [format "%-18s %.2f" area_um2 $total]
    close $stream
}
