# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# Place a feedthrough pin on a die edge at the height of the partition pin that it feeds
proc top_edge_pin { partition name x } {
  set iterm [[ord::get_db_block] findITerm "$partition/$name"]
  if { $iterm == "NULL" } {
    utl::error FLW 911 "Partition pin $partition/$name not found."
  }
  set box [$iterm getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.6 0.3} -force_to_die_boundary
}

# Pins are moved inside the die by half their length on purpose
suppress_message PPL 70

# Feedthrough: west pins at u_part0's inputs, east pins at u_part3's outputs
set first [lindex $::env(TOP_PARTITIONS) 0]
set last [lindex $::env(TOP_PARTITIONS) end]
set feedthrough 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match snap_in_* $name] } {
    top_edge_pin $first $name 0
    incr feedthrough
  } elseif { [string match snap_out_* $name] } {
    top_edge_pin $last $name $die_width
    incr feedthrough
  }
}
puts "top_pins: $feedthrough feedthrough pins on the west and east edges"

# South edge, centred: configuration, samples, reset, measurements, scan
set groups {
  {cfg_valid cfg_first cfg_data* cfg_ready}
  {sample_i* sample_q*}
  {rst_n}
  {meas_valid meas_first meas_data* meas_ready}
  {scan_en scan_in* scan_out*}
}
set south {}
foreach group $groups {
  foreach pattern $group {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      set name [$bterm getName]
      if { ![string match $pattern $name] } { continue }
      set name
    }]]
    lappend south {*}$matched
  }
}
set pitch 2.76
set x [expr { floor(($die_width - [llength $south] * $pitch) / 2.0 / 0.46) * 0.46 + 0.23 }]
foreach name $south {
  place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.28 1.6} -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
puts "top_pins: [llength $south] pins on the south edge"

# Clock under the gap east of the secondary table
# The centred group lies under u_sec, and a clock wire from there to the north
# channel crossed the SRAM, where the global router has almost no horizontal
# capacity. Its overflow rounds then moved clock nets onto met1 and met2. From
# this pin the clock runs straight up the gap to the tree's root buffer.
set secondary ""
foreach inst [$block getInsts] {
  if { [string match u_sec/* [$inst getName]] && [string match sky130_sram_* [[$inst getMaster] getName]] } {
    set secondary $inst
  }
}
set east_sram ""
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] || $inst == $secondary } { continue }
  if { [[$inst getBBox] xMin] > [[$secondary getBBox] xMax] && ($east_sram == "" || [[$inst getBBox] xMin] < [[$east_sram getBBox] xMin]) } {
    set east_sram $inst
  }
}
set gap_x [expr { floor(([ord::dbu_to_microns [[$secondary getBBox] xMax]] + [ord::dbu_to_microns [[$east_sram getBBox] xMin]]) / 2.0 / 0.46) * 0.46 + 0.23 }]
place_pin -pin_name clk -layer met2 -location [list $gap_x 0] -pin_size {0.28 1.6} -force_to_die_boundary
puts [format "top_pins: clk at x %.2f, in the gap between %s and %s" $gap_x [$secondary getName] [$east_sram getName]]

# Check that every pin is placed
set missing [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] != "NONE" } { continue }
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } { continue }
  $bterm getName
}]
if { [llength $missing] > 0 } {
  utl::error FLW 912 "Pins without a place: [join $missing { }]"
}
