# ============================================================================
# fill_insert.tcl
# Metal fill added to a copy of a final layout
# ============================================================================

set database $::env(FILL_DB)
set shapes   $::env(FILL_SHAPES)
set bare_def $::env(FILL_BARE_DEF)
set fill_def $::env(FILL_FILLED_DEF)
set fill_db  $::env(FILL_FILLED_DB)

proc stop {what detail} {
    puts "fill_insert: FAIL $what: $detail"
    exit 2
}

foreach file [list $database $shapes] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop input "$file is missing or empty"
    }
}

# Both variants come from this one session, so they differ only by the fill.
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
write_def $bare_def

# ----------------------------------------------------------------------------
# Fill as grounded metal
# ----------------------------------------------------------------------------
# Each fill box becomes a special wire of a ground net of its own. The
# extraction takes special nets as ground, so a signal wire's capacitance
# to the fill lands in its capacitance to ground. A floating box has less
# capacitance to a wire than a grounded one, so this bounds the load.
if {[$block findNet metal_fill] ne "NULL"} {
    stop input "$database already has a net metal_fill"
}
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set wire [odb::dbSWire_create $fill_net ROUTED]

# Boxes in microns, one a line
set dbu [$block getDefUnits]
set layers [dict create]
set counts [dict create]
set stream [open $shapes]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        stop shapes "line not understood: $line"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            stop shapes "$name is no routing layer"
        }
        dict set layers $name $layer
        dict set counts $name 0
    }
    odb::dbSBox_create $wire [dict get $layers $name] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
    dict incr counts $name
}
close $stream

if {[dict size $counts] == 0} {
    stop shapes "$shapes holds no box"
}
dict for {name count} $counts {
    puts "fill_insert: $name $count fill boxes"
}

write_def $fill_def
write_db $fill_db
puts "fill_insert: [file tail $database] written without fill to $bare_def and with it to $fill_def and $fill_db"
