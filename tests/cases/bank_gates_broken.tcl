# ============================================================================
# bank_gates_broken.tcl
# Placed bank with a stray macro and open supply
# ============================================================================

set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        set macro $inst
    }
}

# Check macro half out of the east edge and off the grid
$macro setPlacementStatus PLACED
set core [$block getCoreArea]
$macro setLocation [expr {[$core xMax] - 100003}] [lindex [$macro getLocation] 1]

# Its array supply pin left open
[$macro findITerm VDDARRAY!] disconnect
