# ============================================================================
# clock.tcl
# Macro clock pins taken off and back onto the tree
# ============================================================================

# The macros' clock pins leave the clock net before the tree is built and
# join leaf nets of the register tree afterwards, so that the macros take
# the clock with the registers that feed them. A branch of their own, 0.5 to
# 0.7 ns earlier, took most hold cells off their inputs but cost the
# read-modify-write path into them as much, which then missed the crosstalk
# bound by 0.3 ns.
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

proc clock_instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Follows a tree net up through buffers and inverters. Returns the port that
# it starts from, or an empty string where a clock gate or other logic lies
# on the way.
proc clock_net_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master_name [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Leaf nets of the ungated tree from the given port: driven by a cell that
# the tree added, loading registers. A net that loads only clock gates lies
# a gate and a branch ahead of the registers, so it does not count. Each entry holds the net, its driver's
# place in dbu and its load count.
proc clock_leaf_nets {names_before port} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names_before [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads 0
            set registers 0
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                set load_master [[$load getInst] getMaster]
                if {[$load_master isSequential] && [$load_master findMTerm GCLK] eq "NULL"} {
                    incr registers
                }
            }
            if {$registers == 0 || [clock_net_root $net] ne $port} continue
            lassign [$inst getLocation] x y
            lappend leaves [list $net $x $y $loads]
        }
    }
    return $leaves
}

# Each detached pin joins the nearest leaf net that stays within the fanout
# limit. Returns the names of the nets that took a pin.
proc clock_attach_macro_pins {detached names_before port fanout_limit} {
    set leaves [clock_leaf_nets $names_before $port]
    if {![llength $leaves]} {
        error "clock: no leaf net of $port found for the macro pins"
    }
    set joined {}
    foreach entry $detached {
        lassign $entry iterm old_net
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
        }
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $leaves]} {incr index} {
            lassign [lindex $leaves $index] net x y loads
            if {$loads >= $fanout_limit} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "clock: no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign [lindex $leaves $best] net x y loads
        $iterm connect $net
        lset leaves $best 3 [expr {$loads + 1}]
        lappend joined [$net getName]
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName],\
              [format %.0f [dbu_to_um $best_distance]] um from its driver"
    }
    return $joined
}
