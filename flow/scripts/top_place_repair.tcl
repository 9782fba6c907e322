# Top placement repair

# Keep repair off the platform's dont-use cells
# The detailed placement stage sets no dont-use list, and without it the
# long-wire repair below chose 19 probe_p_8 and 4 probec_p_8 cells, whose
# met5 outputs shorted to the met5 straps (27 to 31 violations that detailed
# routing could not clear in run r10).
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
puts "top_place_repair: before repair"
report_wns
report_tns

# Repair setup only: hold waits for the clock tree, because hold buffers
# added against ideal clocks land on the partition ports and cost setup there
repair_timing -setup -repair_tns 100 -verbose

# Buffer every wire longer than 800 um
# The flow's repair judges a wire by its load alone, and left the read
# controls of the measurement merge as 3.8 mm nets on met1 and met2 with
# 14 to 23 loads, which reached 3.77 ns of slew at ss after routing.
repair_design -max_wire_length 800 -slew_margin 50 -cap_margin 20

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
