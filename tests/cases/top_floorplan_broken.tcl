# ============================================================================
# top_floorplan_broken.tcl
# Top with wide channel, stray pin and flop, cut chain
# ============================================================================

set block [ord::get_db_block]

# u_bank2 lowered by 20 um, so the channel above it is 44 um
set bank [$block findInst u_bank2]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
$bank setPlacementStatus FIRM

# A response pin moved to the south edge
set bterm [$block findBTerm rsp_valid]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer 100000 0 [expr {100000 + min($width, $height)}] [expr {max($width, $height)}]
$moved setPlacementStatus PLACED

# One VDD_SW tap gone
set bterm [[$block findNet VDD_SW] get1stBTerm]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]

# Top chain 8 cut from its scan input
[$block findBTerm {scan_in[8]}] disconnect

# A plain flop that is no spare
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] stray_flop

# Long nets allowed onto the supply layer
set place_long_net_layers Metal5-TopMetal2
