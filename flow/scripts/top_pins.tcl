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

# South edge, centred: configuration, samples, clock and reset, measurements, scan
set groups {
  {cfg_valid cfg_first cfg_data* cfg_ready}
  {sample_i* sample_q*}
  {rst_n clk}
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

# Check that every pin is placed
set missing [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] != "NONE" } { continue }
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } { continue }
  $bterm getName
}]
if { [llength $missing] > 0 } {
  utl::error FLW 912 "Pins without a place: [join $missing { }]"
}
