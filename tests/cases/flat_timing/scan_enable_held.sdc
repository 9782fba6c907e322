# Top shift mode with scan_en held by case analysis

source constraints/corr_top_shift.sdc
set_case_analysis 1 [get_ports scan_en]
