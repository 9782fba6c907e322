# Top global placement setup

source [file join [file dirname [info script]] top_padding.tcl]

# Report the free area that the top logic can use
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
puts [format "top_place: %.0f um2 of cells in %.0f um2 of rows (%.1f%%)" \
  [expr { $cell_area / 1e6 }] [expr { $row_area / 1e6 }] [expr { 100.0 * $cell_area / $row_area }]]
