# ============================================================================
# excepted_endpoints.tcl
# Endpoints under each written timing exception, by mode
# ============================================================================

set mode    $::env(EXCEPT_MODE)
set sdc_dir $::env(EXCEPT_SDC_DIR)
set netlist $::env(EXCEPT_NETLIST)
set spef    $::env(EXCEPT_SPEF)
set table   $::env(EXCEPT_TABLE)

proc stop {detail} {
    puts "excepted_endpoints: FAIL $detail"
    exit 2
}

foreach file [list $netlist $spef {*}$::env(EXCEPT_LEFS) {*}$::env(EXCEPT_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(EXCEPT_LEFS) {
    read_lef $lef
}
foreach lib $::env(EXCEPT_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design kittiwake_mfe
read_spef $spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class is the path set of one written exception in clock.sdc: the
# reset ports' bound and the crossing bound in each direction.
proc endpoints {args} {
    set names {}
    foreach path [find_timing_paths {*}$args -path_delay max -unique_paths_to_endpoint \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    return $names
}

if {[catch {source $sdc_dir/$mode.sdc} message]} {
    stop "$mode.sdc: $message"
}

set found [dict create]
dict set found resets   [endpoints -from [get_ports {rst_n apb_presetn}]]
dict set found apb_core [endpoints -from [get_clocks apb_pclk] -to [get_clocks clk]]
dict set found core_apb [endpoints -from [get_clocks clk] -to [get_clocks apb_pclk]]

set handle [open $table w]
dict for {class names} $found {
    foreach name $names {
        puts $handle "$mode $class $name"
    }
    puts "excepted_endpoints: $mode $class [llength $names]"
}
close $handle
