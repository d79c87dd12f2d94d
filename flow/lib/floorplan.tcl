# ============================================================================
# floorplan.tcl
# Macro, keep-out and pin procedures found by query
# ============================================================================

# Instances of one master, in the order of their names
proc instances_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Area of the standard cells in um2
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
    return $area
}

# Fixed placement, south-west corner given in um
proc place_fixed_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# Hard placement blockage, corners in um
proc keep_out {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
    return $blockage
}

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
