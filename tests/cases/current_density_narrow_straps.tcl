# ============================================================================
# current_density_narrow_straps.tcl
# Top straps narrowed between south taps and bars
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set half  [expr {[$layer getWidth] / 2}]
set overlap [expr {[$block getDbUnitsPerMicron] / 2}]

# Each TopMetal2 strap that ends in a south tap keeps the layer's minimum
# width from the die edge to just below its first via. The rest of the
# strap, its vias and the tap stay as built, so the grid stays whole.
set narrowed 0
foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin [$bpin getBoxes] {
                if {[$pin yMin] != 0} continue
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                foreach swire [$net getSWires] {
                    set strap ""
                    set first_via ""
                    foreach box [$swire getWires] {
                        if {[$box xMin] > $centre || [$box xMax] < $centre} continue
                        if {[$box isVia]} {
                            if {$first_via eq "" || [$box yMin] < $first_via} { set first_via [$box yMin] }
                        } elseif {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0} {
                            set strap $box
                        }
                    }
                    if {$strap eq "" || $first_via eq ""} continue
                    set x1 [$strap xMin]
                    set x2 [$strap xMax]
                    set y2 [$strap yMax]
                    odb::dbSBox_destroy $strap
                    odb::dbSBox_create $swire $layer [expr {$centre - $half}] 0 [expr {$centre + $half}] $first_via STRIPE
                    odb::dbSBox_create $swire $layer $x1 [expr {$first_via - $overlap}] $x2 $y2 STRIPE
                    puts "case: $net_name strap at [expr {double($centre) / [$block getDbUnitsPerMicron]}] um narrowed up to [expr {double($first_via) / [$block getDbUnitsPerMicron]}] um"
                    incr narrowed
                }
            }
        }
    }
}
if {$narrowed == 0} {
    error "case: no strap narrowed"
}
