# ============================================================================
# gates.tcl
# Stage gates on constraints, macros and supplies
# ============================================================================

# Every gate is run, and the stage stops afterwards if any failed.
# Endpoints that only a set_max_delay from an asynchronous port bounds may be
# named in allowed.
proc flow_gates {report {allowed {}}} {
    set block [ord::get_db_block]
    set failed {}

    # Constraints that name nothing
    set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $::flow_sdc_messages]
    if {[llength $unmatched]} {
        lappend failed "constraints: [llength $unmatched] names match nothing, first: [lindex $unmatched 0]"
    }

    # Unconstrained endpoints
    with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
    set open_endpoints {}
    set listing 0
    foreach line [split $setup_text \n] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
            continue
        }
        if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
            set excused 0
            foreach pattern $allowed {
                if {[string match $pattern $endpoint]} { set excused 1 }
            }
            if {!$excused} { lappend open_endpoints $endpoint }
        } elseif {$listing} {
            set listing 0
        }
    }
    if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_text] && ![llength $open_endpoints] && ![llength $allowed]} {
        lappend failed "endpoints: unconstrained, not listed"
    }
    if {[llength $open_endpoints]} {
        lappend failed "endpoints: [llength $open_endpoints] unconstrained, first [lindex $open_endpoints 0]"
    }

    # Macros: placed and fixed, inside the core, on the grid, apart
    set core [$block getCoreArea]
    set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failed "macro $name: not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
                || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend failed "macro $name: outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failed "macro $name: off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend failed "macro $name: overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Supplies: every supply pin on a net, every supply net in one piece
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failed "supply: [$inst getName]/[[$iterm getMTerm] getName] on no net"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failed "supply: [$net getName] not in one piece ($message)"
        }
    }

    set stream [open $report w]
    foreach line $failed {
        puts $stream "FAIL $line"
    }
    puts $stream "gates: [llength $failed] failed"
    close $stream
    foreach line $failed {
        puts "FAIL $line"
    }
    if {[llength $failed]} {
        error "gates: [llength $failed] failed, see $report"
    }
    puts "gates: constraints, endpoints, macros and supplies clean"
}
