# Antenna repair after global routing

# Repair antennas by jumpers only
# The global router routes every net that gets a diode again, and that route
# ignores the clock layer range. In a trial on the top, the clock net to the
# clk pins of u_part0 and u_part1 got a diode and went from met3 and met4 to
# 557 um of met1 and 835 um of met2 (runs/top_route.rst). A jumper keeps the
# layers of its net. The flow's repair after detailed routing adds diodes for
# the violations that remain, on the routed wires.
# A level that meets hardened blocks repairs with a margin, because its check
# sees only its own wires up to a block's pin, and the metal inside the block
# adds to the same ratio.
set margin {}
if {[info exists ::env(ANTENNA_JUMPER_MARGIN)]} {
    set margin [list -ratio_margin $::env(ANTENNA_JUMPER_MARGIN)]
}
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -jumper_only {*}$margin
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
