# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Find a layer's routing track origin and pitch
proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pattern [$grid getGridPatternY 0]
    } else {
        set pattern [$grid getGridPatternX 0]
    }
    lassign $pattern origin count step
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Collect ports by name, in bus order
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $bits]
    }
    return $found
}

# Place feedthrough pins at the same heights on both edges
# The band starts 20 um below the north edge and uses every second met3 track.
set feedthrough_layer $::env(FEEDTHROUGH_PIN_LAYER)
lassign [track_grid $feedthrough_layer] track_origin track_pitch
set pitch [expr {2 * $track_pitch}]
set top [expr {$die_height - 20.0}]
set first [expr {$track_origin + floor(($top - $track_origin) / $track_pitch) * $track_pitch}]
set west [ports_matching {snap_in_valid snap_in_addr* snap_in_data*}]
set east [ports_matching {snap_out_valid snap_out_addr* snap_out_data*}]
if {[llength $west] != [llength $east]} {
    utl::error FLW 901 "Feedthrough ports differ in width: [llength $west] in, [llength $east] out"
}
foreach in_port $west out_port $east {
    place_pin -pin_name $in_port -layer $feedthrough_layer -location [list 0 $first] \
        -pin_size {1.2 0.3} -force_to_die_boundary
    place_pin -pin_name $out_port -layer $feedthrough_layer -location [list $die_width $first] \
        -pin_size {1.2 0.3} -force_to_die_boundary
    set first [expr {$first - $pitch}]
}
puts "Pins: [llength $west] feedthrough pairs on $feedthrough_layer, lowest at [format %.2f [expr {$first + $pitch}]] um"

# Place the south groups from west to east with a gap between groups
set groups [list \
    [ports_matching {sample_i* sample_q* epoch_tick}] \
    [ports_matching {cfg_valid cfg_data*}] \
    [ports_matching {meas_valid meas_data* meas_credit}] \
    [ports_matching {tbl_gps_req tbl_gps_addr* tbl_gps_rvalid tbl_gps_rdata*}] \
    [ports_matching {tbl_bds_req tbl_bds_addr* tbl_bds_rvalid tbl_bds_rdata*}] \
    [ports_matching {tbl_sec_req tbl_sec_addr* tbl_sec_rvalid tbl_sec_rdata*}] \
    [ports_matching {clk rst_n}] \
    [ports_matching {scan_en scan_in* scan_out*}]]
set south_layer $::env(SOUTH_PIN_LAYER)
lassign [track_grid $south_layer] track_origin track_pitch
set pin_count 0
foreach group $groups { incr pin_count [llength $group] }
set gap_slots 6
set slots [expr {$pin_count + $gap_slots * ([llength $groups] - 1)}]
set edge_keepout 20.0
set spread [expr {int(($die_width - 2 * $edge_keepout) / $slots / $track_pitch)}]
set spread [expr {max(1, min($spread, 8))}]
set used [expr {$slots * $spread * $track_pitch}]
set x [expr {$track_origin + ceil(($die_width - $used) / 2 / $track_pitch) * $track_pitch}]
foreach group $groups {
    foreach port $group {
        place_pin -pin_name $port -layer $south_layer -location [list $x 0] \
            -pin_size {0.3 1.2} -force_to_die_boundary
        set x [expr {$x + $spread * $track_pitch}]
    }
    set x [expr {$x + $gap_slots * $spread * $track_pitch}]
}
puts "Pins: $pin_count on the south edge on $south_layer, every $spread tracks"

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 902 "Ports without a pin: $unplaced"
}
