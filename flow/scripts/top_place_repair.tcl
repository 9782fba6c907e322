# Top placement repair

estimate_parasitics -placement
puts "top_place_repair: before repair"
report_wns
report_tns

# Repair setup only: hold waits for the clock tree, because hold buffers
# added against ideal clocks land on the partition ports and cost setup there
repair_timing -setup -repair_tns 100 -verbose

# Buffer register outputs that cross the SRAM row
source [file join [file dirname [info script]] top_buffers.tcl]
buffer_row_crossings 300

# Legalize the new and resized cells
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

puts "top_place_repair: after repair"
report_wns
report_tns
report_design_area

# Connect the supplies of new cells
global_connect
