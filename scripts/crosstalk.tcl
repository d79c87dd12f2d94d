# ============================================================================
# crosstalk.tcl
# Crosstalk bound of one level at one corner
# ============================================================================

source flow/lib/routing.tcl

set out_dir      $::env(CROSSTALK_OUT)
set level        $::env(CROSSTALK_LEVEL)
set corner       $::env(CROSSTALK_CORNER)
set modes        $::env(CROSSTALK_MODES)
set sdc_dir      $::env(CROSSTALK_SDC_DIR)
set banks        $::env(CROSSTALK_BANKS)
set bank_netlist $::env(CROSSTALK_BANK_NETLIST)
set top_netlist  $::env(CROSSTALK_TOP_NETLIST)

# A check that cannot run stops here with its reason, and the make rule
# tells this exit from a slack miss.
proc stop {what detail} {
    puts "crosstalk: FAIL $what: $detail"
    exit 2
}

# ----------------------------------------------------------------------------
# Bound of the corner
# ----------------------------------------------------------------------------
# The slow corner bounds setup with every coupling doubled to ground, the
# fast corner bounds hold with every coupling left out.
set role [lindex [split $corner _] 0]
if {$role eq "slow"} {
    lassign {setup max} side delay
} elseif {$role eq "fast"} {
    lassign {hold min} side delay
} else {
    stop input "corner $corner is neither slow nor fast"
}
if {$level ni {flat bank}} {
    stop input "level $level is neither flat nor bank"
}

# Parasitics of each variant by bank copy, or by level for the bank alone
set spef [dict create]
foreach variant {flow coupled} \
        bank_file [list $::env(CROSSTALK_FLOW_BANK_SPEF) $out_dir/mfe_bank_$side.spef] \
        top_file  [list $::env(CROSSTALK_FLOW_TOP_SPEF) $out_dir/kittiwake_mfe_$side.spef] {
    if {$level eq "flat"} {
        foreach bank $banks {
            dict set spef $variant $bank $bank_file
        }
        dict set spef $variant top $top_file
    } else {
        dict set spef $variant bank $bank_file
    }
}

if {[info exists ::env(CROSSTALK_CASE)] && $::env(CROSSTALK_CASE) ne ""} {
    puts "crosstalk: bad input $::env(CROSSTALK_CASE)"
    source $::env(CROSSTALK_CASE)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set netlists [list $bank_netlist]
if {$level eq "flat"} {
    lappend netlists $top_netlist
}
set inputs [list {*}$netlists {*}$::env(CROSSTALK_LEFS) {*}$::env(CROSSTALK_LIBS)]
foreach variant {flow coupled} {
    lappend inputs {*}[dict values [dict get $spef $variant]]
}
foreach mode $modes {
    lappend inputs $sdc_dir/$mode.sdc
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}
foreach file [dict values [dict get $spef coupled]] {
    foreach netlist $netlists {
        if {[file mtime $file] < [file mtime $netlist]} {
            stop input "$file is older than $netlist"
        }
    }
}

# The bound files carry nominal capacitance, scaled here as the flow scales
# the corner's own parasitics.
set scale [dict get $flow_capacitance_scale $role]
set scaled_files [dict create]
dict for {part file} [dict get $spef coupled] {
    if {![dict exists $scaled_files $file]} {
        set scaled $out_dir/[file rootname [file tail $file]]_$role.spef
        if {[catch {flow_scaled_spef $file $scale $scaled} message]} {
            stop input $message
        }
        dict set scaled_files $file $scaled
    }
    dict set spef coupled $part [dict get $scaled_files $file]
}

foreach lef $::env(CROSSTALK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CROSSTALK_LIBS) {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}

# ----------------------------------------------------------------------------
# Parasitics and their coverage
# ----------------------------------------------------------------------------
# Every driver with a load must carry parasitics at its own level. Drivers
# of unconnected nets (spare SRAM outputs, buffers without loads) have none.
proc read_parasitics {variant} {
    dict for {part file} [dict get $::spef $variant] {
        set path [expr {$part in {top bank} ? {} : [list -path $part]}]
        if {[catch {read_spef {*}$path $file} message]} {
            stop parasitics "$variant: $part: $message"
        }
    }

    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report]
        || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
        stop parasitics "annotation report not understood"
    }
    set missing [dict create]
    set section ""
    foreach line [split $report \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found \d+ partially} $line]} {
            set section partial
            continue
        }
        if {$line eq "" || $section eq ""} continue
        set driver [get_pins -quiet $line]
        if {[llength $driver] == 0} {
            set driver [get_ports -quiet $line]
        }
        if {[llength $driver] != 1} {
            stop parasitics "annotation report names $line, which is no single pin or port"
        }
        if {$section eq "unannotated"} {
            set net [get_nets -quiet -of_objects $driver]
            if {[llength $net] == 0} continue
            set connections [expr {[llength [get_pins -quiet -of_objects $net]]
                                   + [llength [get_ports -quiet -of_objects $net]]}]
            if {$connections < 2} continue
        }
        set part [expr {$::level eq "flat" ? "top" : "bank"}]
        regexp {^(u_bank\d+)/} $line -> part
        dict incr missing $part
    }
    if {[dict size $missing]} {
        set detail {}
        dict for {part count} $missing {
            lappend detail "$part $count"
        }
        stop parasitics "$variant: drivers with loads but without parasitics: [join $detail {, }]"
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
proc worst_path {args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            stop paths "slack '$slack' is no number"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {$worst eq ""} {
        stop paths "no $::side path $args"
    }
    return $worst
}

# Failing endpoints of the bound and their worst slack over the path groups
proc failing_endpoints {} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $::delay -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
            dict set ends $name $slack
        }
    }
    return $ends
}

set ::clock_tree_built 1
set top [expr {$level eq "flat" ? "kittiwake_mfe" : "mfe_bank"}]
set rows {}
set misses 0
foreach mode $modes {
    set slacks [dict create]
    set name $out_dir/${level}_${mode}_$corner
    foreach variant {coupled flow} {
        # Linking anew drops the constraints and the parasitics of the last
        # variant, so each one reads both again.
        link_design -hier $top
        if {$level eq "flat"} {
            foreach bank $banks {
                if {[llength [get_cells -quiet $bank/*]] < 1000} {
                    stop netlist "$bank is not linked to the bank netlist"
                }
            }
        }
        read_parasitics $variant
        read_sdc $sdc_dir/$mode.sdc
        if {[llength [all_clocks]] == 0} {
            stop constraints "$mode.sdc made no clock"
        }

        dict set slacks $variant all [worst_path]
        if {$level eq "flat"} {
            dict set slacks $variant crossing [worst_path -through [get_pins -of_objects [get_cells $banks]]]
        }

        # Bound in full, and the flow's path to the worst bound endpoint
        lassign [dict get $slacks coupled all] bound start end
        if {$variant eq "coupled"} {
            report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
                -format full_clock_expanded -fields {slew cap fanout nets} -digits 3 > $name.paths
            set tns [total_negative_slack -$delay]
            set failing [dict size [failing_endpoints]]
            file delete $name.failing
            if {$failing} {
                report_checks -path_delay $delay -slack_max 0.0 -group_path_count 100000 \
                    -endpoint_path_count 1 -format full -fields {cap nets} -digits 3 > $name.failing
            }
        } else {
            set to [get_pins -quiet $end]
            if {[llength $to] == 0} {
                set to [get_ports $end]
            }
            report_checks -path_delay $delay -to $to -format full_clock_expanded \
                -fields {slew cap fanout nets} -digits 3 > ${name}_flow.paths
        }
    }

    set flow [lindex [dict get $slacks flow all] 0]
    if {$bound < 0} {
        incr misses
    }
    set crossing {- -}
    if {$level eq "flat"} {
        set crossing [list [format %.3f [lindex [dict get $slacks flow crossing] 0]] \
                           [format %.3f [lindex [dict get $slacks coupled crossing] 0]]]
    }
    set row [list $level $mode $corner $side [format %.3f $flow] [format %.3f $bound] \
                 [format %+.3f [expr {$bound - $flow}]] [format %.3f $tns] $failing {*}$crossing $start $end]
    lappend rows $row
    puts "crosstalk: [lrange $row 0 10]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set format "%-5s %-11s %-16s %-5s %8s %8s %8s %10s %8s %10s %11s  %s -> %s"
set stream [open $out_dir/table_${level}_$corner.txt w]
puts $stream [format $format level mode corner check flow bound delta bound_tns failing cross_flow cross_bound \
    "worst bound startpoint" endpoint]
foreach row $rows {
    puts $stream [format $format {*}$row]
}
close $stream

if {$misses} {
    puts "crosstalk: $misses modes of $level with a negative bound at $corner"
    exit 3
}
puts "crosstalk: every mode of $level meets its bound at $corner"
