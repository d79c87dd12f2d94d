# ============================================================================
# top_supply_broken.tcl
# Top grid with a missing strap, vias and tap
# ============================================================================

set block [ord::get_db_block]
set bank [[$block findInst u_bank2] getBBox]
set middle_y [expr {([$bank yMin] + [$bank yMax]) / 2}]

# The first VSS strap over u_bank2 taken away, and the vias of the first VDD
# strap over it
foreach net_name {VSS VDD} {
    set done 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {$done} break
            if {[$box xMin] < [$bank xMin] || [$box yMin] > $middle_y || [$box yMax] < $middle_y} continue
            if {$net_name eq "VSS" && ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                odb::dbSBox_destroy $box
                set done 1
            }
            if {$net_name eq "VDD" && [$box isVia]} {
                odb::dbSBox_destroy $box
                set done 1
            }
        }
    }
}

# One VDD_SW tap gone
set bterm [[$block findNet VDD_SW] get1stBTerm]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
