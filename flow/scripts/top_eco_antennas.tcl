# Top ECO: antenna repair at the incremental global route

# The rerouted nets get diodes and jumpers here, from their global routes,
# and the one detailed route that follows routes them with the rest. After
# detailed routing each diode round reroutes nets that had passed: run r11
# left u_cfg_router/net4793 4.7% over its met3 side-area ratio after ten
# rounds, and run r12's first pass stayed at three violations. On r11's final
# top with the wires of that net removed and routed again by the incremental
# global route, this repair gave 2 diodes, then 1 jumper, and the whole top
# had 0 antenna violations after detailed routing (top run record, run r12).
#
# Every placed cell is locked while the diodes are legalized. Without it, the
# legalizer of the later rounds took in about 11,300 cells of the routed top,
# and detailed routing then found no access point on the output of a clock
# leaf buffer (trial on run r12's routed top, same record).
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
foreach inst $held { $inst setPlacementStatus PLACED }
puts "ECO: antenna repair at global routing done, [llength $held] cells held in place"
