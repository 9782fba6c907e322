# Partition outline

# Sum the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]

    # Add the growth of each flop that scan insertion will swap after the floorplan
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $name -> prefix base]} continue
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin eq "NULL"} continue
    set grown [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    set scan_area [expr {$scan_area + $grown}]
}

# Size a square core for the starting utilization after the scan swap
# Well taps take one site in about every 28 um of row (1.6% of the core), so
# they are counted in the utilization too.
set utilization $::env(PART_UTILIZATION)
set tap_share 0.0164
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt(($cell_area + $scan_area) / ($utilization - $tap_share))}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# Leave two rows between the core and the pins on every edge
set margin [expr {2 * $row_height}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin \
    [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, utilization %.2f" \
    $cell_area $scan_area $utilization]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
