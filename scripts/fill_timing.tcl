# ============================================================================
# fill_timing.tcl
# One mode and corner timed on given parasitics
# ============================================================================

source flow/lib/routing.tcl

set database $::env(FILL_DB)
set spef     $::env(FILL_SPEF)
set sdc      $::env(FILL_SDC)
set out      $::env(FILL_OUT)
set corner   $::env(FILL_CORNER)
set coupling $::env(FILL_COUPLING)

proc stop {what detail} {
    puts "fill_timing: FAIL $what: $detail"
    exit 2
}

foreach file [list $database $spef $sdc {*}$::env(FILL_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The nominal parasitics take the corner's capacitance scale, as in
# sign-off. A coupling factor of 1 is sign-off's reading, and the crosstalk
# bound reads 2 at the slow corner and 0 at the fast. The ports count from
# the mean clock arrival, which the SDC measures, so the parasitics are read
# before it.
set role [lindex [split $corner _] 0]
if {![dict exists $flow_capacitance_scale $role]} {
    stop input "corner $corner has no capacitance scale"
}
if {![string is double -strict $coupling]} {
    stop input "coupling factor '$coupling' is no number"
}
set scaled $out.spef
if {[catch {flow_scaled_spef $spef [dict get $flow_capacitance_scale $role] $scaled} message]} {
    stop parasitics $message
}
if {[catch {read_spef -coupling_reduction_factor $coupling $scaled} message]} {
    stop parasitics "$scaled: $message"
}

set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    stop constraints "$sdc: $message"
}
if {[llength [all_clocks]] == 0} {
    stop constraints "$sdc made no clock"
}

# Once the SDC has asked for a clock arrival, the timer keeps the reduced
# load of each net and misses the SDC's later loads, so the parasitics are
# read again.
if {[catch {read_spef -coupling_reduction_factor $coupling $scaled} message]} {
    stop parasitics "$scaled: $message"
}
file delete $scaled
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every driver with a load must carry parasitics. Drivers of unconnected
# nets (spare SRAM outputs, buffers left without loads) have none.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report]} {
    stop parasitics "annotation report not understood"
}
set missing 0
set section 0
foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section 1
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        set section 2
        continue
    }
    if {$line eq "" || $section == 0} continue
    set driver [get_pins -quiet $line]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $line]
    }
    if {[llength $driver] != 1} {
        stop parasitics "annotation report names $line, which is no single pin or port"
    }
    if {$section == 1} {
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0} continue
        set connections [expr {[llength [get_pins -quiet -of_objects $net]]
                               + [llength [get_ports -quiet -of_objects $net]]}]
        if {$connections < 2} continue
    }
    incr missing
}
if {$missing} {
    stop parasitics "$missing drivers with loads but without parasitics"
}

# ----------------------------------------------------------------------------
# Worst path to every endpoint
# ----------------------------------------------------------------------------
set stream [open $out.tsv w]
foreach {delay check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $delay]
    if {![string is double -strict $worst] || abs($worst) > 1e3} {
        stop paths "no $check path"
    }
    puts $stream [join [list worst $check [format %.6f [expr {$worst * 1e9}]]] \t]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $stream [join [list $check [get_full_name [$end pin]] \
            [format %.6f [expr {[$end slack] * 1e9}]] [format %.6f [expr {[$end data_arrival_time] * 1e9}]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
    puts "fill_timing: [file tail $out] worst $check [format %.3f [expr {$worst * 1e9}]] ns over [llength $ends] endpoints"
}

# Slew, capacitance and fanout over their limits
puts $stream [join [list electrical [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]] \t]

# Nets of the ten worst setup paths over every path group
set count 0
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 9] {
    incr count
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            puts $stream [join [list net $count [get_full_name [$end pin]] [get_full_name $net]] \t]
        }
    }
}
close $stream

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout nets} -digits 3 > $out.setup
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout nets} -digits 3 > $out.hold
