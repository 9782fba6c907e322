# SRAM address and mask drivers

# The SRAM Liberty limits the transition at addr0, addr1 and wmask0 to
# 0.04 ns. At ss a clkinv_16 into such a pin gives about 0.03 ns only while
# its own input stays under about 0.08 ns, and no buffer meets the limit. Each
# pin therefore gets a buf_8, a clkinv_16 and a clkinv_16 in series, all three
# beside it, which keeps the polarity. The buf_8 restores any edge that the
# long request wires bring: with an inv_8 as the first stage instead, a 0.75 ns
# edge at its input left 0.043 to 0.066 ns at the pins. All three are fixed,
# and the two clkinv_16 cells and the three new nets are marked dont_touch, so
# that repair neither resizes them nor buffers the wires after the buf_8. The
# buf_8 stays free of dont_touch, because the resizer stops with an error when
# it must buffer a net before a dont_touch load. This runs after the taps, on
# free sites.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set first_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set second_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set last_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the rows and the cells already placed on them
set rows {}
set taken [dict create]
foreach row [$block getRows] {
    lappend rows $row
}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the free site nearest a point for a cell of the given width
proc sram_driver_site {x y width} {
    upvar rows rows taken taken site_width site_width row_height row_height
    set best ""
    set best_distance 0
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set x_min [$box xMin]
        set x_max [expr {[$box xMax] - $width}]
        if {$x_max < $x_min} continue
        set start [expr {$x_min + round(double(min(max($x - $width / 2, $x_min), $x_max) - $x_min) / $site_width) * $site_width}]
        set occupied [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                if {$candidate < $x_min || $candidate > $x_max} continue
                set free 1
                foreach span $occupied {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $candidate $row_y [$row getOrient]]
                    set best_distance $distance
                }
            }
            if {$best ne "" && $step * $site_width > $best_distance} break
        }
    }
    if {$best eq ""} {
        error "top_sram_drivers: no free site near ($x, $y)"
    }
    lassign $best bx by orient
    dict lappend taken $by [list $bx [expr {$bx + $width}]]
    return $best
}

proc sram_driver_place {inst site} {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Insert the chain at every address and mask pin
# The last inverters take their sites first, for all pins, then the middle
# ones and then the buffers. Placed chain by chain, the middle and first
# stages of a pin's neighbours took the rows next to the pins, and in run r13
# the last inverter of u_gps_b/u_sram/wmask0[3] sat 16.5 um below its pin,
# which left the pin at 0.04014 ns at ss against the limit of 0.04 ns.
set last_width [$last_master getWidth]
set second_width [$second_master getWidth]
set first_width [$first_master getWidth]
set pins {}
foreach sram [$block getInsts] {
    if {![string match sky130_sram_* [[$sram getMaster] getName]]} continue
    set macro [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[} $port] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found px py

        # Step out of the macro from the edge that holds the pin
        set edges [list \
            [expr {$px - [$macro xMin]}] west \
            [expr {[$macro xMax] - $px}] east \
            [expr {$py - [$macro yMin]}] south \
            [expr {[$macro yMax] - $py}] north]
        set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
        switch $side {
            west  { set tx [expr {$px - 2 * $row_height - $last_width / 2}]; set ty $py }
            east  { set tx [expr {$px + 2 * $row_height + $last_width / 2}]; set ty $py }
            south { set tx $px; set ty [expr {$py - 2 * $row_height}] }
            north { set tx $px; set ty [expr {$py + 2 * $row_height}] }
        }
        set name "sramdrv_[regsub -all {[^A-Za-z0-9]+} [$sram getName]_$port _]"
        lappend pins [list $iterm $name [sram_driver_site $tx $ty $last_width]]
    }
}
set second_sites {}
foreach entry $pins {
    set last_site [lindex $entry 2]
    lappend second_sites [sram_driver_site [expr {[lindex $last_site 0] + $last_width / 2}] \
        [expr {[lindex $last_site 1] + $row_height / 2}] $second_width]
}
set first_sites {}
foreach second_site $second_sites {
    lappend first_sites [sram_driver_site [expr {[lindex $second_site 0] + $second_width / 2}] \
        [expr {[lindex $second_site 1] + $row_height / 2}] $first_width]
}

set chains 0
set held {}
foreach entry $pins second_site $second_sites first_site $first_sites {
    lassign $entry iterm name last_site
    set net [$iterm getNet]
    # Wire net, buf_8, clkinv_16, clkinv_16 and pin in series
    set first [odb::dbInst_create $block $first_master ${name}_first]
    set second [odb::dbInst_create $block $second_master ${name}_second]
    set last [odb::dbInst_create $block $last_master ${name}_last]
    set first_net [odb::dbNet_create $block ${name}_restored]
    set second_net [odb::dbNet_create $block ${name}_middle]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    [$first findITerm A] connect $net
    [$first findITerm X] connect $first_net
    [$second findITerm A] connect $first_net
    [$second findITerm Y] connect $second_net
    [$last findITerm A] connect $second_net
    [$last findITerm Y] connect $pin_net
    $iterm connect $pin_net
    foreach held_net [list $first_net $second_net $pin_net] {
        $held_net setDoNotTouch 1
    }
    sram_driver_place $last $last_site
    sram_driver_place $second $second_site
    sram_driver_place $first $first_site
    lappend held $second $last
    incr chains
}
puts "top_sram_drivers: $chains driver chains"

# Keep the clkinv_16 cells from repair
# The power grid script connects their supplies first, because global
# connection skips a cell that is already don't-touch.
foreach inst $held {
    $inst setDoNotTouch 1
}
