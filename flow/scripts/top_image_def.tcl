# Floorplan DEF for the layout picture

read_db $::env(TOP_IMAGE_DB)

# Remove the taps, whose outlines would hide the floorplan
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "top_image_def: $taps taps left out"

write_def $::env(TOP_IMAGE_DEF)
