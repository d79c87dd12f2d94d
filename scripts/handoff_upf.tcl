# ============================================================================
# handoff_upf.tcl
# Power intent of the hand-off set as the reader finds it
# ============================================================================

set top      $::env(READ_TOP)
set upf      $::env(READ_UPF)
set work_dir $::env(READ_WORK)
file mkdir $work_dir

proc stop {what detail} {
    puts "handoff_upf: FAIL $what: $detail"
    exit 2
}

if {[info exists ::env(READ_CASE)] && $::env(READ_CASE) ne ""} {
    puts "handoff_upf: bad input $::env(READ_CASE)"
    source $::env(READ_CASE)
}

foreach file [list $upf $::env(READ_NETLIST) {*}$::env(READ_LEFS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
read_verilog $::env(READ_NETLIST)
link_design $top

# ----------------------------------------------------------------------------
# Power intent, one command at a time
# ----------------------------------------------------------------------------
# The reader covers a part of UPF 2.0 and stops the whole file at its first
# unknown command or option. Each command is therefore handed to it in a
# file of its own, so that one refusal hides none of the others.
set stream [open $upf]
set text [read $stream]
close $stream

set command ""
set count 0
set refused 0
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    incr count
    set file [format %s/command_%02d.upf $work_dir $count]
    set stream [open $file w]
    puts $stream $words
    close $stream
    if {[catch {read_upf -file $file} message]} {
        incr refused
        puts "handoff_upf: refused [lindex $words 0] [lindex $words 1]: [lindex [split $message \n] 0]"
    } else {
        puts "handoff_upf: read    [lindex $words 0] [lindex $words 1]"
    }
}
if {$count == 0} {
    stop input "$upf holds no command"
}

# ----------------------------------------------------------------------------
# What the database holds
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set domains [$block getPowerDomains]
foreach domain $domains {
    puts "handoff_upf: domain [$domain getName] elements {[$domain getElements]}"
}
foreach isolation [$block getIsolations] {
    puts "handoff_upf: isolation [$isolation getName] domain [[$isolation getPowerDomain] getName]\
          applies_to [$isolation getAppliesTo] clamp [$isolation getClampValue]\
          signal [$isolation getIsolationSignal] sense [$isolation getIsolationSense]"
}
foreach port [$block getLogicPorts] {
    puts "handoff_upf: logic_port [$port getName]"
}
foreach switch [$block getPowerSwitches] {
    puts "handoff_upf: power_switch [$switch getName]"
}
set supplies [lmap net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    $net getName
}]
puts "handoff_upf: supplies {$supplies}"
puts "handoff_upf: $count commands, [expr {$count - $refused}] read, $refused refused,\
      [llength $domains] domains, [llength [$block getIsolations]] isolation strategies"

if {![llength $domains]} {
    stop intent "the reader found no power domain"
}
