# Repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners and legalize
repair_timing_helper
source $::env(HOOKS_DIR)/cell_padding.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Connect the supplies of new cells
global_connect
