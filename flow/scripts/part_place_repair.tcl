# Placement repair

# Report timing before repair at both corners
estimate_parasitics -placement
puts "Placement before repair:"
report_tns
report_wns

# Repair setup against both corners and legalize
repair_timing -setup -repair_tns 100 -verbose
source $::env(HOOKS_DIR)/cell_padding.tcl
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Report the result
puts "Placement after repair:"
report_tns
report_wns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 > $::env(REPORTS_DIR)/3_place_worst.rpt

# Connect the supplies of new cells
global_connect
