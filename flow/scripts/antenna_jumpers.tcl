# Antenna repair after global routing

# Repair antennas by jumpers only
# The global router routes every net that gets a diode again, and that route
# ignores the clock layer range. In a trial on the top, the clock net to the
# clk pins of u_part0 and u_part1 got a diode and went from met3 and met4 to
# 557 um of met1 and 835 um of met2 (runs/top_route.rst). A jumper keeps the
# layers of its net. The flow's repair after detailed routing adds diodes for
# the violations that remain, on the routed wires.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -jumper_only
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
