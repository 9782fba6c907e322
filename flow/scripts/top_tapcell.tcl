# Top rows, taps and blockages

proc top_box { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Sort macro instances west to east
proc top_by_x { insts } {
  return [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
  } } } $insts]
}

# Cut the rows around every macro, then add taps
# The side keep-out is just over half the partition gap, so the channels
# between partitions keep no rows. The feedthrough crosses them register to
# register and needs no cells there.
set halo_x [expr { $::env(TOP_PART_GAP) / 2.0 + 0.5 }]
set halo_y 4.0
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]

# Keep global placement out of the gaps between SRAMs, whose mouths
# overflow in global routing when the placer fills them
set srams {}
foreach inst [$block getInsts] {
  if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
set gaps 0
set srams [top_by_x $srams]
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  lassign [top_box $west] - wy1 x1 wy2
  lassign [top_box $east] x2 ey1 - ey2
  create_blockage -region [list $x1 [expr { min($wy1, $ey1) }] $x2 [expr { max($wy2, $ey2) }]] -soft
  incr gaps
}
puts "top_tapcell: $gaps SRAM gaps under soft blockage"

# Drive the SRAM address and mask pins from beside them
source [file join [file dirname [info script]] top_sram_drivers.tcl]
