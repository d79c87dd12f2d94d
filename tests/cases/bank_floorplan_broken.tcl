# ============================================================================
# bank_floorplan_broken.tcl
# Bank with turned macro, stray pin and flop, cut chain
# ============================================================================

set block [ord::get_db_block]

# Data macro 0 mirrored, so its pins face north
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
    }
}

# A dispatch pin moved to the east edge
set pin [lindex [[$block findBTerm dsp_valid] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create [$block findBTerm dsp_valid]]
odb::dbBox_create $moved $layer [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
$moved setPlacementStatus PLACED

# Chain 2 cut at its first flop
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}

# A plain flop that is no spare
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] stray_flop

# Flow setting above the specification's chain limit
set scan_chain_limit 900
