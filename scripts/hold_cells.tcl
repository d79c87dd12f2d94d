# ============================================================================
# hold_cells.tcl
# Hold cells of a routed level by class and stage
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl

set layout  $::env(HOLD_LAYOUT)
set modes   $::env(HOLD_MODES)
set table   $::env(HOLD_TABLE)
set listing $::env(HOLD_LIST)

proc stop {detail} {
    puts "hold_cells: FAIL $detail"
    exit 2
}

foreach {stage def} $::env(HOLD_STAGES) {
    if {![file isfile $def] || [file size $def] == 0} {
        stop "$def is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Design on its own extraction
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
flow_open_corners $layout/6_final.odb constraints/$::env(HOLD_LEVEL)/[lindex $modes 0].sdc
flow_extract
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage of each hold cell
# ----------------------------------------------------------------------------
# Repair names its hold cells hold<N>. The first stage whose DEF holds the
# name added the cell, on that stage's parasitics.
set first_stage [dict create]
foreach {stage def} $::env(HOLD_STAGES) {
    set stream [open $def]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline -line {^\s*- (hold\d+) } $text] {
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
    }
}

# ----------------------------------------------------------------------------
# Endpoints behind each cell
# ----------------------------------------------------------------------------
# Forward through buffers, hold cells and logic to register, macro and port
# pins, at most sixteen cells deep.
proc endpoints_of {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock] || [$master isSequential]} {
            lappend found [list [$master getName] [$inst getName] $pin]
        } elseif {$depth < 16} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[endpoints_of [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Classes in order of precedence, where a cell feeds several
proc class_of {endpoint} {
    lassign $endpoint master inst pin
    set bare [regsub {\[\d+\]$} $pin ""]
    if {$master eq "port"} { return "output port" }
    if {[string match RM_* $master]} {
        if {[string match *_BIST_* $bare]} { return "macro BIST input" }
        if {[string match *_DIN $bare] || [string match *_BM $bare]} { return "macro data and mask" }
        if {[string match *_ADDR $bare]} { return "macro address" }
        return "macro control"
    }
    if {$pin in {SCD SCE}} { return "scan shift" }
    foreach {pattern class} {
        *decoder*  "ECC decode"
        u_bist*    "BIST engine register"
        u_bank*    "bank input"
    } {
        if {[string match $pattern $inst]} { return $class }
    }
    return "functional register"
}

set precedence {"macro data and mask" "macro address" "macro control" "macro BIST input"
                "scan shift" "ECC decode" "BIST engine register" "bank input"
                "functional register" "output port"}

# ----------------------------------------------------------------------------
# Binding corner
# ----------------------------------------------------------------------------
# Each cell's endpoints are timed in every mode at both corners, and the
# corner with the least hold slack is the one that calls for the cell.
set slack [dict create]
set classes [dict create]
set first_endpoint [dict create]
foreach mode $modes {
    flow_read_sdc constraints/$::env(HOLD_LEVEL)/$mode.sdc
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $first_stage $name]} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        foreach endpoint [endpoints_of $net 0] {
            lassign $endpoint master target pin
            if {$master eq "port"} {
                set pins [get_ports $target]
            } else {
                set pins [get_pins "[string map {\\ {}} $target]/$pin"]
            }
            foreach corner {slow fast} {
                foreach path [find_timing_paths -to $pins -path_delay min -corner $corner] {
                    set value [get_property $path slack]
                    set key [list $name $corner]
                    if {![dict exists $slack $key] || $value < [dict get $slack $key]} {
                        dict set slack $key $value
                    }
                }
            }
            dict set classes $name [class_of $endpoint] 1
            if {![dict exists $first_endpoint $name]} {
                dict set first_endpoint $name "$target[expr {$pin eq "" ? "" : "/$pin"}]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set counts [dict create]
set stream [open $listing w]
foreach name [lsort -dictionary [dict keys $first_stage]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set class "no endpoint"
    if {[dict exists $classes $name]} {
        foreach candidate $precedence {
            if {[dict exists $classes $name $candidate]} {
                set class $candidate
                break
            }
        }
    }
    set corner none
    set slow_slack [expr {[dict exists $slack [list $name slow]] ? [dict get $slack [list $name slow]] : 1e9}]
    set fast_slack [expr {[dict exists $slack [list $name fast]] ? [dict get $slack [list $name fast]] : 1e9}]
    if {$slow_slack < 1e9 || $fast_slack < 1e9} {
        set corner [expr {$slow_slack <= $fast_slack ? "slow" : "fast"}]
    }
    set stage [dict get $first_stage $name]
    dict incr counts [list $class $stage $corner]
    set endpoint [expr {[dict exists $first_endpoint $name] ? [dict get $first_endpoint $name] : "-"}]
    puts $stream [format "%-12s %-22s %-10s %-5s %8.3f %8.3f  %s" $name $class $stage $corner \
                      [expr {min($slow_slack, 99)}] [expr {min($fast_slack, 99)}] $endpoint]
}
close $stream

set stream [open $table w]
puts $stream [format "%-22s %-10s %-6s %6s" class stage corner cells]
set total 0
foreach key [lsort [dict keys $counts]] {
    lassign $key class stage corner
    puts $stream [format "%-22s %-10s %-6s %6d" $class $stage $corner [dict get $counts $key]]
    incr total [dict get $counts $key]
}
puts $stream [format "%-22s %-10s %-6s %6d" total "" "" $total]
close $stream
if {$total == 0} {
    stop "no hold cell found in $layout/6_final.odb"
}
puts "hold_cells: $total hold cells in $::env(HOLD_LEVEL), table in $table"
