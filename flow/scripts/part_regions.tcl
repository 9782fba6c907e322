# Feedthrough region

# Find the feedthrough flops from the snap_in ports
set block [ord::get_db_block]
set stage {}
foreach bterm [$block getBTerms] {
    if {![string match snap_in_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend stage [$iterm getInst] }
    }
}

# Hold them in a column at the middle of the feedthrough band
# The stage sits midway, so that its input and output wires are equally long.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_pins {}
foreach bterm [$block getBTerms] {
    if {[string match snap_in_* [$bterm getName]]} {
        lappend west_pins [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
    }
}
set low [tcl::mathfunc::min {*}$west_pins]
set high [tcl::mathfunc::max {*}$west_pins]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {int(40.0 * $dbu)}]

# Align the region to whole rows and sites, so that no flop straddles its edge
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set origin_x [lindex [$row getOrigin] 0]
set origin_y [lindex [$row getOrigin] 1]
set low [expr {$origin_y + (($low - $origin_y) / $row_height) * $row_height}]
set high [expr {$origin_y + (($high - $origin_y) / $row_height + 1) * $row_height}]
set core [$block getCoreArea]
set high [expr {min($high, [$core yMax])}]
set left [expr {$origin_x + (($middle - $half_width - $origin_x) / $site_width) * $site_width}]
set right [expr {$origin_x + (($middle + $half_width - $origin_x) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block feedthrough_stage]
odb::dbBox_create $region $left $low $right $high
set group [odb::dbGroup_create $region feedthrough_stage]
foreach inst $stage { $group addInst $inst }
puts "Regions: [llength $stage] feedthrough flops held at the middle of the band"
