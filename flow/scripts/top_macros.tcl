# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find a macro by its master and the hierarchical name of its wrapper
proc top_find_macro { prefix masters } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    if { $name == $prefix || [regexp "^[string map {. \\.} $prefix]\[./\]" $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro of [join $masters {, }] under $prefix, found [llength $found]."
  }
  return [lindex $found 0]
}

proc top_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc top_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Round down or up to a multiple of a pitch
proc top_snap { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc top_snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc top_place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "top_macros: %-28s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Collect the SRAMs in row order
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set srams {}
set row_width [expr { $::env(TOP_SRAM_GAP) * ([llength $::env(TOP_SRAM_ORDER)] - 1) }]
foreach wrapper $::env(TOP_SRAM_ORDER) {
  set inst [top_find_macro $wrapper $sram_masters]
  lappend srams $wrapper $inst
  set row_width [expr { $row_width + [top_width $inst] }]
}

# Place the SRAM row along the south edge, centred, copy B mirrored
# The top edge of each SRAM goes 0.8 um above a multiple of 6.9 um, where
# its north pins routed without overflow.
set x [expr { $core_llx + ($core_urx - $core_llx - $row_width) / 2.0 }]
set x [top_snap $x 0.46]
foreach {wrapper inst} $srams {
  set orientation R0
  if { [lsearch -exact $::env(TOP_SRAM_MIRRORED) $wrapper] >= 0 } {
    set orientation MY
  }
  set top [expr { $core_lly + $::env(TOP_SOUTH_CHANNEL) + [top_height $inst] }]
  set top [expr { [top_snap_up [expr { $top - 0.8 }] 6.9] + 0.8 }]
  set y [expr { $top - [top_height $inst] }]
  top_place $inst $x $y $orientation
  set x [top_snap [expr { $x + [top_width $inst] + $::env(TOP_SRAM_GAP) + 0.45 }] 0.46]
}

# Place the partitions in one row along the north edge, centred
set partitions {}
foreach name $::env(TOP_PARTITIONS) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 902 "Partition instance $name not found."
  }
  lappend partitions $inst
}
set part_width [top_width [lindex $partitions 0]]
set part_height [top_height [lindex $partitions 0]]
set span [expr { [llength $partitions] * $part_width + ([llength $partitions] - 1) * $::env(TOP_PART_GAP) }]
set x [top_snap [expr { $core_llx + ($core_urx - $core_llx - $span) / 2.0 }] 0.46]
set y [top_snap [expr { $core_ury - $part_height }] 2.72]
set pitch [expr { [top_snap [expr { $part_width + $::env(TOP_PART_GAP) }] 0.92] }]
foreach inst $partitions {
  top_place $inst $x $y R0
  set x [expr { $x + $pitch }]
}
