# ============================================================================
# supply.tcl
# Supply pins of cells added beside other domains
# ============================================================================

# Antenna repair gives a diode the supply of the pin that it guards, so a
# diode at a switched block's input lands on that block's rail. Every
# standard cell's pin on the wrong net is moved to the net of its own domain.
# Returns the number of pins moved.
proc supply_reconnect {pin_name wrong_net right_net} {
    set block [ord::get_db_block]
    set right [$block findNet $right_net]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne $wrong_net} continue
        $iterm disconnect
        $iterm connect $right
        incr moved
    }
    return $moved
}
