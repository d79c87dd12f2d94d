# ============================================================================
# current_density.tcl
# Supply grid currents of one level at scaled power
# ============================================================================

set out_dir $::env(CURRENT_OUT)
set scale   $::env(CURRENT_SCALE)
set volts   $::env(CURRENT_VOLTS)
file mkdir $out_dir

read_db $::env(CURRENT_DB)
if {[info exists ::env(CURRENT_CASE)] && $::env(CURRENT_CASE) ne ""} {
    puts "current_density: bad input $::env(CURRENT_CASE)"
    source $::env(CURRENT_CASE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------
# The saved database carries the flow's extraction values (Metal1 about ten
# times the kit's sheet resistance), so every layer is set again from the
# technology LEF, as the sign-off IR run does.
set lef [open $::env(CURRENT_TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts [format "current_density: resistance %-10s %g" $layer $ohms]
    }
}
close $lef

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# Each row of the sign-off power table is scaled, and the few negative rows
# (antenna diodes) count as zero, as in the sign-off IR run. A hardened block
# has no power of its own there and takes the sum of its own level's table.
proc read_powers {file_name} {
    set powers {}
    set table [open $file_name]
    gets $table header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        error "current_density: $file_name is no power table"
    }
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        dict set powers [lindex $fields 0] [lindex $fields end]
    }
    close $table
    return $powers
}

set powers [read_powers $::env(CURRENT_POWER)]
set block_powers {}
foreach {master file_name} $::env(CURRENT_BLOCK_POWERS) {
    set total 0.0
    dict for {name watts} [read_powers $file_name] {
        set total [expr {$total + max(0.0, $watts)}]
    }
    dict set block_powers $master $total
    puts [format "current_density: block %s %.4f mW in its own run" $master [expr {$total * 1e3}]]
}

set matched 0
set total 0.0
set supplies {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $block_powers $master]} {
        set watts [dict get $block_powers $master]
    } elseif {[dict exists $powers $name]} {
        set watts [expr {max(0.0, [dict get $powers $name])}]
    } else {
        continue
    }
    set watts [expr {$watts * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr matched
    set inst_nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend inst_nets [[$iterm getNet] getName]
    }
    foreach net_name [lsort -unique $inst_nets] {
        if {![dict exists $supplies $net_name]} {
            dict set supplies $net_name 0.0
        }
        dict set supplies $net_name [expr {[dict get $supplies $net_name] + $watts}]
    }
}
if {$matched < [dict size $powers]} {
    error "current_density: [expr {[dict size $powers] - $matched}] rows of the power table name no instance"
}
puts [format "current_density: %d instances, %.4f mW at %g times the workload" $matched [expr {$total * 1e3}] $scale]

# Each supply net's power, for the checker to hold the taps' current to
set table [open $out_dir/supplies.csv w]
puts $table "net,watts,volts"
dict for {net_name watts} $supplies {
    puts $table "$net_name,$watts,$volts"
}
close $table

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# ----------------------------------------------------------------------------
# Shapes of each net
# ----------------------------------------------------------------------------
# Wires, vias with every cut, the level's own pins that feed the net, and
# the outline and pins of each macro on it, in microns, for the checker to
# find each resistor's width or cut count.
proc um_box {box} {
    set scale [expr {double($::dbu)}]
    return [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# A macro's pin shape in the level's coordinates
proc placed_rect {inst x1 y1 x2 y2} {
    lassign [$inst getOrigin] origin_x origin_y
    set corners {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
        switch [$inst getOrient] {
            R0    { lappend corners $x $y }
            R90   { lappend corners [expr {-$y}] $x }
            R180  { lappend corners [expr {-$x}] [expr {-$y}] }
            R270  { lappend corners $y [expr {-$x}] }
            MY    { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX    { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners ax ay bx by
    return [odb::new_Rect [expr {min($ax, $bx) + $origin_x}] [expr {min($ay, $by) + $origin_y}] \
        [expr {max($ax, $bx) + $origin_x}] [expr {max($ay, $by) + $origin_y}]]
}

proc write_shapes {net file_name} {
    set out [open $file_name w]
    puts $out "kind,layer,x1,y1,x2,y2,owner"
    set via_index 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire,[[$box getTechLayer] getName],[um_box $box],"
                continue
            }
            incr via_index
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set parts [$via getBoxes]
            set origin_x [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap part $parts {$part xMin}]]}]
            set origin_y [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap part $parts {$part yMin}]]}]
            foreach part $parts {
                set layer [$part getTechLayer]
                if {[$layer getType] ne "CUT"} continue
                set cut [odb::new_Rect [expr {$origin_x + [$part xMin]}] [expr {$origin_y + [$part yMin]}] \
                    [expr {$origin_x + [$part xMax]}] [expr {$origin_y + [$part yMax]}]]
                puts $out "cut,[$layer getName],[um_box $cut],via$via_index"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "tap,[[$box getTechLayer] getName],[um_box $box],[$bterm getName]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        puts $out "block,,[um_box [$inst getBBox]],[$inst getName]"
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [placed_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                puts $out "pin,[[$shape getTechLayer] getName],[um_box $rect],[$inst getName]"
            }
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
foreach net_name $::env(CURRENT_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "current_density: no net $net_name"
    }
    write_shapes $net $out_dir/$net_name.shapes.csv
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $out_dir/$net_name.voltage.csv \
        -enable_em -em_outfile $out_dir/$net_name.current.csv
}
puts "current_density: done"
