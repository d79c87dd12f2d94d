# ============================================================================
# flat_timing.tcl
# Top and bank copies timed flat at one corner
# ============================================================================

set out_dir     $::env(FLAT_OUT)
set corner      $::env(FLAT_CORNER)
set modes       $::env(FLAT_MODES)
set sdc_dir     $::env(FLAT_SDC_DIR)
set banks       $::env(FLAT_BANKS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef   [dict create]
foreach bank $banks {
    dict set bank_spef $bank $::env(FLAT_BANK_SPEF)
}
file mkdir $out_dir

# A check that cannot run stops here with its reason, and the make rule
# tells this exit from a slack miss.
proc stop {what detail} {
    puts "flat_timing: FAIL $what: $detail"
    exit 2
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    puts "flat_timing: bad input $::env(FLAT_CASE)"
    source $::env(FLAT_CASE)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list $top_netlist $top_spef $bank_netlist {*}[dict values $bank_spef] \
    {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS)]
foreach mode $modes {
    lappend inputs $sdc_dir/$mode.sdc
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

# Parasitics written before their netlist belong to an older layout.
set pairs [list $top_netlist $top_spef]
foreach spef [dict values $bank_spef] {
    lappend pairs $bank_netlist $spef
}
foreach {netlist spef} $pairs {
    if {[file mtime $spef] < [file mtime $netlist]} {
        stop input "$spef is older than $netlist"
    }
}

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $top_netlist

# ----------------------------------------------------------------------------
# Parasitics and their coverage
# ----------------------------------------------------------------------------
# Every driver with a load must carry extracted parasitics at its own level.
# Drivers of unconnected nets (spare SRAM outputs, buffers left without
# loads) have nothing to annotate.
proc read_parasitics {} {
    foreach bank $::banks {
        if {[dict exists $::bank_spef $bank]} {
            set file [dict get $::bank_spef $bank]
            if {[catch {read_spef -path $bank $file} message]} {
                stop parasitics "$bank: $file: $message"
            }
        }
    }
    if {[catch {read_spef $::top_spef} message]} {
        stop parasitics "top: $::top_spef: $message"
    }

    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set fh [open $::out_dir/annotation_$::corner.txt w]
    puts -nonewline $fh $report
    close $fh
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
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
        set level top
        regexp {^(u_bank\d+)/} $line -> level
        dict incr missing $level
    }
    if {[dict size $missing]} {
        set detail {}
        dict for {level count} $missing {
            lappend detail "$level $count"
        }
        stop parasitics "drivers with loads but without parasitics: [join $detail {, }]"
    }
    puts "flat_timing: $unannotated unannotated drivers, all without loads, $partial partial"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
proc level_of {pin_name} {
    if {[regexp {^(u_bank\d+)/} $pin_name -> bank]} {
        return bank
    }
    return top
}

proc checked_slack {path_end what} {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        stop paths "$what: slack '$slack' is no number"
    }
    return $slack
}

set ::clock_tree_built 1
set path_count 10
set rows {}
set kind_rows {}
set misses 0
foreach mode $modes {
    # Linking anew is the only way to drop one mode's constraints, and it
    # drops the parasitics too, so each mode reads them again.
    link_design -hier kittiwake_mfe
    foreach bank $banks {
        if {[llength [get_cells -quiet $bank]] != 1 || [llength [get_cells -quiet $bank/*]] < 1000} {
            stop netlist "$bank is not linked to the bank netlist"
        }
    }
    read_parasitics
    read_sdc $sdc_dir/$mode.sdc
    if {[llength [all_clocks]] == 0} {
        stop constraints "$mode.sdc made no clock"
    }

    # The boundary is the bank instances' own pins.
    set bank_pins [get_pins -of_objects [get_cells $banks]]
    set paths $out_dir/${mode}_$corner.paths
    file delete $paths

    # Crossing paths, three to each endpoint so that a path of one kind is
    # seldom hidden behind a worse one of another kind
    set crossing_slacks {}
    set crossing_ends {}
    set end_counts {}
    foreach {delay side} {max setup min hold} {
        set ends [dict create]
        set kind_ends [dict create]
        set kind_worst [dict create]
        set worst {}
        foreach path_end [find_timing_paths -through $bank_pins -path_delay $delay \
                              -group_path_count 1000000 -endpoint_path_count 3 -unique_paths_to_endpoint] {
            set slack [checked_slack $path_end "$mode $side"]
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            set kind  [level_of $start]>[level_of $end]
            dict set ends $end 1
            dict set kind_ends $kind $end 1
            if {![dict exists $kind_worst $kind] || $slack < [lindex [dict get $kind_worst $kind] 0]} {
                dict set kind_worst $kind [list $slack "$start -> $end"]
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack "$end ($kind)"]
            }
        }
        if {$worst eq ""} {
            stop paths "$mode $corner: no $side path crosses a bank boundary"
        }
        lappend crossing_slacks [format %.3f [lindex $worst 0]]
        lappend crossing_ends [lindex $worst 1]
        lappend end_counts [dict size $ends]
        foreach kind {top>bank bank>top bank>bank top>top} {
            if {[dict exists $kind_worst $kind]} {
                lassign [dict get $kind_worst $kind] slack path
                lappend kind_rows [list $mode $corner $side $kind \
                    [dict size [dict get $kind_ends $kind]] [format %.3f $slack] $path]
            }
        }
        report_checks -through $bank_pins -path_delay $delay -group_path_count $path_count \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $paths
    }

    # Whole design
    set overall_slacks {}
    foreach {delay side} {max setup min hold} {
        set slack [worst_slack -$delay]
        if {![string is double -strict $slack]} {
            stop paths "$mode $corner: worst $side slack '$slack' is no number"
        }
        if {$slack < 0} {
            incr misses
        }
        lappend overall_slacks [format %.3f $slack]
        report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $paths
    }

    set row [list $mode $corner {*}$crossing_slacks {*}$overall_slacks [join $end_counts /] {*}$crossing_ends]
    lappend rows $row
    puts "flat_timing: [lrange $row 0 6]"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set format "%-11s %-16s %11s %10s %9s %8s %10s  %-60s  %s"
set stream [open $out_dir/table_$corner.txt w]
puts $stream [format $format mode corner cross_setup cross_hold all_setup all_hold cross_ends \
    "worst crossing setup endpoint" "worst crossing hold endpoint"]
foreach row $rows {
    puts $stream [format $format {*}$row]
}
close $stream

set format "%-11s %-16s %-5s %-9s %9s %8s  %s"
set stream [open $out_dir/crossings_$corner.txt w]
puts $stream [format $format mode corner side kind endpoints worst "worst path"]
foreach row $kind_rows {
    puts $stream [format $format {*}$row]
}
close $stream

if {$misses} {
    puts "flat_timing: $misses negative worst slacks at $corner"
    exit 3
}
puts "flat_timing: every mode meets at $corner"
