# ============================================================================
# synth.tcl
# Synthesis of one level for the slow corner
# ============================================================================

# Inputs from the make include
set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_RTL)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set parameters [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set keep_mods  [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Source
set read_args {}
foreach {name value} $parameters {
    lappend read_args -parameter $name=$value
}
foreach box $blackboxes {
    lappend read_args -blackbox $box
}
read_rtl -top $top {*}$read_args {*}$rtl_files

# Kept modules, such as both decoder copies
if {$keep_mods ne ""} {
    set_keep_hierarchy -in_place {*}$keep_mods
}
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results
stat
