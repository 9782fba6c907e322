# Partition pins whose nets climb above the pin's layer

read_db $::env(PIN_LAYERS_ODB)
set block [ord::get_db_block]

# Find the highest routing level of a net's wires, cuts counted at their upper layer
proc highest_level {wire} {
    set lengths [drt::route_layer_lengths $wire]
    set highest 0
    set index 0
    foreach layer [[ord::get_db_tech] getLayers] {
        set length [lindex $lengths $index]
        incr index
        if {$length eq "" || $length == 0} continue
        set level [$layer getRoutingLevel]
        if {[$layer getType] eq "CUT"} {
            set level [[$layer getUpperLayer] getRoutingLevel]
        }
        set highest [expr {max($highest, $level)}]
    }
    return $highest
}

# List every signal pin with its layer and the highest layer of its net inside
# A net inside that climbs above the pin's layer joins its gates and drivers
# to the pin's piece of metal only through the higher layer, so the next
# level's wires at the pin meet neither, and the partition's own metal on the
# pin's layer adds to them unseen.
set stream [open $::env(PIN_LAYERS_FILE) w]
puts $stream "# pin direction pin_layer highest_layer_inside"
set pins 0
set climbing 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "part_pin_layers: [$bterm getName] has no routed net" }
    set pin_level 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
    set highest [highest_level $wire]
    set pin_layer [[[ord::get_db_tech] findRoutingLayer $pin_level] getName]
    set highest_layer [[[ord::get_db_tech] findRoutingLayer [expr {max($highest, $pin_level)}]] getName]
    puts $stream "[$bterm getName] [string tolower [$bterm getIoType]] $pin_layer $highest_layer"
    incr pins
    if {$highest > $pin_level} { incr climbing }
}
close $stream
if {!$pins} { error "part_pin_layers: no signal pin found" }
puts "part_pin_layers: $pins signal pins, $climbing with a net that climbs above the pin's layer"
