# ============================================================================
# clock.tcl
# Macro clock branch apart from the register tree
# ============================================================================

# The macros' clock pins leave the clock net before the registers' tree is
# built, and get a branch of their own from the clock port afterwards.
proc clock_detach_macro_pins {pattern} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# Root buffer of the macros' branch beside the clock port, on the port's
# net, driving every detached pin. Returns the branch's net for the tree
# builder.
proc clock_macro_branch {detached port master_name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${net_name}_root]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$root findITerm A] connect [$bterm getNet]
    [$root findITerm X] connect $net
    set box [$bterm getBBox]
    $root setLocation [$box xMin] [expr {[$box yMax] + [um 4.0]}]
    $root setPlacementStatus PLACED
    foreach entry $detached {
        [lindex $entry 0] connect $net
    }
    return $net_name
}
