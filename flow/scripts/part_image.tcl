# Placed layout outline dump

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]

# Write one box per cell, sorted into classes
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set feedthrough {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { dict set feedthrough [$inst getName] 1 }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $feedthrough [$inst getName]]} {
        set class feedthrough
    } elseif {[string match *sdlclkp* $master]} {
        set class clock_gate
    } elseif {[regexp {__s?e?df} $master]} {
        set class flop
    } elseif {[regexp {__(buf|clkbuf|dlygate)} $master]} {
        set class buffer
    } elseif {[regexp {__(tap|fill|decap)} $master]} {
        continue
    } else {
        set class logic
    }
    set box [$inst getBBox]
    puts $out "$class [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# Write the pins and the met4 straps
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set class [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
            puts $out "$class [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
}
close $out
