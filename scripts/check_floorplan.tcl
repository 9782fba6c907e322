# Floorplan and scan rules

set results $::env(CHECK_RESULTS)
set placed_name [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "3_place.odb"}]
set passed 0
set failed 0

# Print one rule's verdict and count it
proc verdict {rule ok detail} {
    upvar #0 passed passed failed failed
    if {$ok} {
        puts "PASS $rule: $detail"
        incr passed
    } else {
        puts "FAIL $rule: $detail"
        incr failed
    }
}

# Read the flow settings
set settings {}
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
puts "Settings: $::env(CHECK_SETTINGS)"

# Check the routing and pin settings
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict "settings: top routing layer" [expr {$max_layer eq "met4"}] "MAX_ROUTING_LAYER is $max_layer, met4 required"
set pin_layer [expr {[dict exists $settings FEEDTHROUGH_PIN_LAYER] ? [dict get $settings FEEDTHROUGH_PIN_LAYER] : "unset"}]
verdict "settings: feedthrough pin layer" [expr {$pin_layer eq "met3"}] "FEEDTHROUGH_PIN_LAYER is $pin_layer, met3 required"
set chains [expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : 0}]
verdict "settings: scan chains" [expr {$chains == 4}] "SCAN_CHAINS is $chains, 4 required"
set exclude_pattern [expr {[dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : "*reset_sync*"}]

# Check the starting utilization on the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict "floorplan: utilization" [expr {abs($utilization - 0.50) <= 0.03}] \
    [format "%.3f of the core after scan swap and taps, 0.47 to 0.53 allowed" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict "floorplan: outline" [expr {$aspect > 0.9 && $aspect < 1.1}] [format "core aspect ratio %.3f" $aspect]

# Load the placed database
read_db $results/$placed_name
puts "Database: $results/$placed_name"
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "Applying edit: $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer met4] getRoutingLevel]

# Read the platform's dont-use list
proc dont_use_patterns {} {
    set path $::env(FLOW_HOME)/platforms/sky130hd/config.mk
    set stream [open $path]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set patterns {}
    foreach {match cells} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $text] {
        lappend patterns {*}$cells
    }
    if {![llength $patterns]} {
        error "check_floorplan: no DONT_USE_CELLS read from $path"
    }
    return $patterns
}

# List the cells whose master is on that list
proc dont_use_found {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                lappend found "[$inst getName] ($master)"
                break
            }
        }
    }
    return $found
}

# Check that no cell is on the dont-use list
set dont_use [dont_use_patterns]
set found [dont_use_found $block $dont_use]
verdict "cells: dont-use" [expr {![llength $found]}] \
    [expr {[llength $found] ? "[llength $found] cells: [join [lrange $found 0 4] {, }]" : "none of [llength $dont_use] dont-use masters placed"}]

# Measure the utilization of the placed core, without fill and decap cells
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)} [$master getName]]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed_utilization [expr {$placed_area / ([$core dx] * double([$core dy]))}]
verdict "placement: utilization" [expr {$placed_utilization < 0.68}] \
    [format "%.3f of the core in %s, below 0.68 required" $placed_utilization $placed_name]

# Find the die edge that a pin lies on
proc pin_side {bterm} {
    upvar #0 die die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_box {bterm} {
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# Check pin sides and layers
set wrong {}
set heights {}
set high_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high_layers "$name on $layer" }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    if {[string match snap_in_* $name]} {
        set want west
    } elseif {[string match snap_out_* $name]} {
        set want east
    } else {
        set want south
    }
    if {$side ne $want} { lappend wrong "$name on $side" }
    if {$want ne "south" && $layer ne "met3"} { lappend wrong "$name on $layer" }
    if {$want ne "south"} {
        dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
verdict "pins: sides and layers" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "feedthrough west and east on met3, all others south"}]
verdict "pins: routing layers" [expr {![llength $high_layers]}] \
    [expr {[llength $high_layers] ? [join $high_layers ", "] : "no pin above met4"}]

# Check that each feedthrough pair is at one height in the north band
set uneven {}
set low [$die yMax]
dict for {name y} $heights {
    if {![string match snap_in_* $name]} continue
    set partner [string map {snap_in_ snap_out_} $name]
    if {![dict exists $heights $partner]} {
        lappend uneven "$partner missing"
        continue
    }
    if {[dict get $heights $partner] != $y} {
        lappend uneven [format "%s at %.3f, %s at %.3f" $name [expr {double($y) / $dbu}] $partner [expr {double([dict get $heights $partner]) / $dbu}]]
    }
    set low [expr {min($low, $y)}]
}
verdict "pins: feedthrough heights" [expr {![llength $uneven]}] \
    [expr {[llength $uneven] ? [join [lrange $uneven 0 4] "; "] : "[expr {[dict size $heights] / 2}] pairs at equal heights"}]
verdict "pins: feedthrough band" [expr {$low > [$die yMax] / 2}] \
    [format "lowest feedthrough pin at %.1f um of %.1f um" [expr {double($low) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Check the supply pins and the grid layers
set supply_layers {}
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { lappend high_wires [$layer getName] }
        }
    }
}
verdict "power: supply pins on met4" [expr {[dict keys $supply_layers] eq "met4"}] "supply pins on [dict keys $supply_layers]"
verdict "power: grid below met5" [expr {![llength $high_wires]}] "[llength $high_wires] grid shapes above met4"

# Check keep-outs: cells stay inside the core, out of blockages and out of macro halos
set outside 0
set blocked 0
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach keepout $blockages {
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            incr blocked
        }
    }
}
verdict "keep-outs: core margin" [expr {$outside == 0}] "$outside cells outside the core"
verdict "keep-outs: blockages" [expr {$blocked == 0}] "$blocked cells in [llength $blockages] placement blockages"

# Follow a net through repair buffers to the pins it finally drives
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
    return $loads
}

# Trace each chain from scan_in to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set traced {}
set chain_faults {}
set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next NULL
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                set end [$object getName]
            } elseif {[[$object getMTerm] getName] eq "SCD"} {
                set next [$object getInst]
            }
        }
        if {$next eq "NULL"} break
        if {[dict exists $traced [$next getName]]} {
            lappend chain_faults "chain $chain loops at [$next getName]"
            break
        }
        dict set traced [$next getName] $chain
        if {[string match $exclude_pattern [$next getName]]} {
            lappend chain_faults "chain $chain holds synchronizer stage [$next getName]"
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {$length} { incr stitched }
    puts "Chain $chain: $length flops, ends at [expr {$end eq {} ? {nothing} : $end}]"
    if {$length && $end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
}
if {$stitched == 0} {
    puts "NOTE scan: chains not stitched yet in $placed_name"
} else {
    set loose 0
    dict for {name unused} $scan_flops {
        if {![dict exists $traced $name] && ![string match $exclude_pattern $name]} { incr loose }
    }
    verdict "scan: chain count" [expr {$stitched == 4 && $chain == 4}] "$stitched stitched of $chain scan_in ports"
    verdict "scan: every scan flop on a chain" [expr {$loose == 0}] "$loose of [dict size $scan_flops] scan flops on no chain"
    verdict "scan: chain ends" [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "each chain runs from scan_in to scan_out, no synchronizer stage"}]
}

# Check the order and orientation of the top's macros
if {[info exists ::env(CHECK_TOP_ODB)] && $::env(CHECK_TOP_ODB) ne ""} {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $::env(CHECK_TOP_ODB)
    set top [[$top_db getChip] getBlock]
    set order {u_bds_a u_gps_a u_sec u_gps_b u_bds_b}
    set expected {R0 R0 R0 MY MY}
    set found {}
    set turned {}
    foreach name $order want $expected {
        # Find the SRAM macro inside its wrapper
        set inst NULL
        foreach candidate [$top getInsts] {
            if {[[$candidate getMaster] isBlock] && [regexp "^$name/" [$candidate getName]]} { set inst $candidate }
        }
        if {$inst eq "NULL"} {
            lappend turned "$name missing"
            continue
        }
        lappend found [list [[$inst getBBox] xMin] $name]
        if {[$inst getOrient] ne $want} { lappend turned "$name is [$inst getOrient], $want required" }
    }
    set placed_order [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
    verdict "top: macro order" [expr {$placed_order eq $order}] "west to east: $placed_order"
    verdict "top: macro orientation" [expr {![llength $turned]}] \
        [expr {[llength $turned] ? [join $turned "; "] : "copy A R0, copy B MY"}]

    set found [dont_use_found $top $dont_use]
    verdict "top: dont-use" [expr {![llength $found]}] \
        [expr {[llength $found] ? "[llength $found] cells: [join [lrange $found 0 4] {, }]" : "none of [llength $dont_use] dont-use masters placed"}]

    # Measure the top's utilization of the core outside the macros
    # The partitions and SRAMs fill most of the core, so the figure counts
    # the top's own cells, without fill, decap and taps, against the core
    # area that the macros leave free. No limit is set for it.
    set top_core [$top getCoreArea]
    set free_area [expr {[$top_core dx] * double([$top_core dy])}]
    set top_cell_area 0.0
    foreach inst [$top getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set free_area [expr {$free_area - [$box getDX] * double([$box getDY])}]
            continue
        }
        if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
        set top_cell_area [expr {$top_cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set micron2 [expr {double([$top getDbUnitsPerMicron]) ** 2}]
    puts [format "Top utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of core outside the macros) in %s" \
        [expr {100.0 * $top_cell_area / $free_area}] [expr {$top_cell_area / $micron2}] \
        [expr {$free_area / $micron2}] $::env(CHECK_TOP_ODB)]
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
