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
#
# The repair leaves a wire made from the global route on the unrouted nets
# that it checks (42 of 43 in the trial), and detailed routing took such a
# net for a routed one and stopped (DRT-1231, no access point on
# clkleaf_eco_12/X). So every net that had no wire before the repair has none
# after it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unrouted $net }
}
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
foreach inst $held { $inst setPlacementStatus PLACED }
set cleared 0
foreach net $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: antenna repair at global routing done, [llength $held] cells held in place,\
    wires of $cleared of [llength $unrouted] unrouted nets removed again"
