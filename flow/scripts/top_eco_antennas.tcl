# Top ECO: antenna repair at the global route
#
# eco_antenna_repair gives the nets that the incremental global route has
# just routed their diodes and jumpers from their global routes, and the one
# detailed route that follows routes them with the rest. After detailed
# routing each of the flow's diode rounds reroutes nets that had passed: run
# r11 left u_cfg_router/net4793 4.7% over its met3 side-area ratio after ten
# rounds, and run r12's first pass stayed at three violations. On r11's final
# top with the wires of that net removed and routed again by the incremental
# global route, this repair gave 2 diodes, then 1 jumper, and the whole top
# had 0 antenna violations after detailed routing (top run record, run r12).
#
# Every placed cell is locked while the diodes are legalized. Without it, the
# legalizer of the later iterations took in about 11,300 cells of the routed
# top. The repair also leaves a wire made from the global route on the
# unrouted nets that it checks (42 of 43 in the trial on run r12's routed
# top), and detailed routing took such a net for a routed one and stopped
# (DRT-1231, no access point on clkleaf_eco_12/X). So every net that had no
# wire before the repair has none after it.
proc eco_antenna_repair {} {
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
}

# Nets that break an antenna rule, from the checker's report
proc eco_antenna_nets {} {
    set file $::env(REPORTS_DIR)/6_0_eco_antenna_round.log
    check_antennas -report_file $file
    set stream [open $file]
    set nets {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} { lappend nets $name }
    }
    close $stream
    if {![llength $nets]} { error "ECO: no net read from the antenna report $file" }
    return [lsort -unique $nets]
}

# A round after detailed routing
# The flow's diodes after detailed routing come first. They cleared the three
# nets that run r12's routed top had left after the first detailed route in
# the trial's first pass (3 violations, then 1, then 0), where routing them
# again from the global route found no violation there, and detailed routing
# left two of them over the ratio again: met2 and met3 stubs at a partition
# pin and a buffer input with no diode below them. If the diodes do not lower
# the count, each net that still breaks a rule is routed again from the global
# route and repaired there. In the trial's second pass detailed routing had
# taken u_meas_merge/net4061, a net of 340 um on met1 to met3 in the routed
# top, 257 um onto met5, 35% over the met5 ratio, and the flow's diode left it
# there; routing it again placed 11 diodes at the global route and cleared it,
# and the detailed route then left a met3 stub over its ratio on another net
# (net4729 at output246/A). The next step's diodes left 3 violations, two of
# them 2% and 7% over their met4 ratio, and one more step of diodes on that
# database cleared all three. So the steps go on up to the flow's count (5)
# until none is left, also after a step that raises the count.
proc eco_antenna_round {} {
    set block [ord::get_db_block]
    set left [check_antennas]
    for {set step 1} {$left && $step <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr step} {
        set before $left
        repair_antennas
        detailed_route {*}$::route_arguments
        set left [check_antennas]
        puts "ECO: step $step, diodes after detailed routing, $before violations before and $left after"
        if {!$left || $left < $before} continue
        set nets [eco_antenna_nets]
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "ECO: the antenna report names $name, which is no net" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "ECO: step $step, routing [llength $nets] nets again from the global route: $nets"
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt
        eco_antenna_repair
        detailed_route {*}$::route_arguments
        set left [check_antennas]
        puts "ECO: step $step, $before violations before routing again from the global route and $left after"
    }
}
