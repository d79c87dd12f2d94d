# ============================================================================
# ports.tcl
# Buffers on ports that meet logic directly
# ============================================================================

proc ports_is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

# A port passes where its net reaches exactly one buffer and nothing else.
# Ports without a load and the skipped ones (clocks) are left alone. The port
# keeps its own net, whose name a netlist gives the port, and the cells move
# to a new net behind the buffer. Each new buffer stands at its port and is
# legalized later. Returns the new buffers.
proc ports_buffer_bare {input_master output_master skipped} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $skipped} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] == 1 && [ports_is_buffer [lindex $iterms 0]]} continue

        set label [regsub -all {[^A-Za-z0-9]} $name _]
        set is_input [expr {[$bterm getIoType] eq "INPUT"}]
        set master [$db findMaster [expr {$is_input ? $input_master : $output_master}]]
        set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
        set inner_net [odb::dbNet_create $block "port_inner_$label"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner_net
        }
        if {$is_input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm X] connect $net
        }

        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added [$buffer getName]
    }
    return $added
}

# A 1-strength buffer that drives a port, or that a port drives alone, is
# swapped for the port buffer of its direction. Repair leaves the cells at
# the ports as they are. Returns the swapped cells.
proc ports_size_weak_buffers {weak_master input_master output_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set is_input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $weak_master || [$iterm isOutputSignal] == $is_input} continue
            $inst swapMaster [$db findMaster [expr {$is_input ? $input_master : $output_master}]]
            lappend swapped [$inst getName]
        }
    }
    return $swapped
}

# Pins taken from an earlier layout's DEF, shape for shape, so that a
# rebuilt block keeps the abstract that the chip was built with. Every
# signal port must have its pin there. Returns the count placed.
proc ports_pins_from_def {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set stream [open $def_file]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "ports: no PINS section in $def_file"
    }

    set placed 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins] {
        if {![regexp {USE SIGNAL} $entry]} continue
        if {![regexp {^\s*- (\S+) } [string trim $entry] -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
            error "ports: pin $name in $def_file has no shape"
        }
        if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $entry -> x y]} {
            error "ports: pin $name in $def_file is not placed with orientation N"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "ports: $def_file has pin $name, which the design lacks"
        }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr placed
    }

    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
        if {[llength [$bterm getBPins]] == 0} {
            error "ports: port [$bterm getName] has no pin in $def_file"
        }
    }
    return $placed
}
