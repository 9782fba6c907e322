# Antenna areas of block pins

# Read the gate and diffusion areas of every master pin
proc read_pin_antenna_areas {lef_files} {
    set areas [dict create gate {} diff {}]
    foreach file $lef_files {
        set stream [open $file]
        set macro ""
        set pin ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
                dict set areas gate $macro/$pin $area
            }
            if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
                dict set areas diff $macro/$pin $area
            }
        }
        close $stream
    }
    return $areas
}

# Tell whether a net's wires stay on or below its pin's layer
# A driver or diode protects the wires of the next level only from the metal
# that joins it. Where the net inside the block climbs above the pin's layer,
# the next level's wires on the pin's layer may reach the diffusion only
# through a higher metal, so the pin states no diffusion. An unrouted net
# states none either.
proc pin_joined_at_or_below {bterm net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set pin_level 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $pin_level} { set pin_level $level }
        }
    }
    set lengths [drt::route_layer_lengths $wire]
    set index 0
    foreach layer [[ord::get_db_tech] getLayers] {
        set length [lindex $lengths $index]
        incr index
        if {$length eq "" || $length == 0} continue
        set level [$layer getRoutingLevel]
        if {[$layer getType] eq "CUT"} {
            set level [[$layer getUpperLayer] getRoutingLevel]
        }
        if {$level > $pin_level} { return 0 }
    }
    return 1
}

# Add antenna areas to the pins of an abstract LEF
# Each pin gets the gate area and the diffusion area of the cells on its net
# inside the block. An input with no gate behind it gets 0.06 um2, so that the
# next level's repair still treats it as a gate.
proc annotate_pin_antennas {lef cell_lefs} {
    set areas [read_pin_antenna_areas $cell_lefs]
    set block [ord::get_db_block]
    set pin_lines [dict create]
    set stated_diff 0
    set dropped_diff 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $areas gate $key]} { set gate [expr {$gate + [dict get $areas gate $key]}] }
            if {[dict exists $areas diff $key]} { set diff [expr {$diff + [dict get $areas diff $key]}] }
        }
        if {$gate == 0 && [$bterm getIoType] eq "INPUT"} { set gate 0.06 }
        if {$diff > 0} {
            if {[pin_joined_at_or_below $bterm $net]} {
                incr stated_diff
            } else {
                set diff 0.0
                incr dropped_diff
            }
        }
        set lines {}
        if {$gate > 0} { lappend lines [format "    ANTENNAGATEAREA %.6f ;" $gate] }
        if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diff] }
        dict set pin_lines [$bterm getName] $lines
    }

    # Write the areas after each pin's DIRECTION line
    set stream [open $lef]
    set text [split [read $stream] \n]
    close $stream
    set patched {}
    set pin ""
    set annotated 0
    foreach line $text {
        lappend patched $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*DIRECTION\s} $line] && $pin ne "" && [dict exists $pin_lines $pin]} {
            set lines [dict get $pin_lines $pin]
            if {[llength $lines]} {
                lappend patched {*}$lines
                incr annotated
            }
            set pin ""
        }
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $patched \n]
    close $stream
    return [list $annotated [dict size $pin_lines] $stated_diff $dropped_diff]
}
