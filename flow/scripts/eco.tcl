# ECO on the routed database

read_db $::env(ECO_SOURCE_ODB)

# Extract the source database as sign-off does
# OpenRCX with the kit's rules for each corner and the kit's resistance per
# cut, which the technology LEF leaves out. Extraction drops the router's
# patches, so this stage runs in a session of its own and writes no database.
if {$::env(ECO_STAGE) eq "extract"} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max typical nom fast min} {
        puts "ECO: extracting the $corner corner"
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(ECO_SPEF_DIR)/$corner.spef
    }
    exit
}

# Read the sign-off corners
set library_dir [file dirname [lindex $::env(SLOW_LIB_FILES) 0]]
define_corners slow typical fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
read_liberty -corner typical $library_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach library $::env(ECO_TYPICAL_LIBS) { read_liberty -corner typical $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
set_dont_use $::env(DONT_USE_CELLS)

# Remove fill, so that new cells find room
# This comes ahead of the parasitics, because the estimator loses track of
# them when cells are deleted later in the session (EST-0104 at the first edit).
remove_fillers

# Scale the flow's wire RC to the kit's extraction
# Nets that the ECO changes are timed with this estimate. On the source
# database the kit's extraction gave 1.20, 1.09 and 0.97 times the estimated
# wire capacitance of all signal nets at the slow, typical and fast corners.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner scale} {slow 1.20 typical 1.09 fast 0.97} {
    set scene [sta::find_scene $corner]
    set_wire_rc -signal -corner $corner \
        -resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6}]] \
        -capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6 * $scale}]]
}
estimate_parasitics -placement

# Time the unchanged nets with the extracted parasitics
proc read_eco_parasitics {} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
}
read_eco_parasitics

# Read the constraints as the flow does after the clock tree
# The port budgets count from a register near the mean clock arrival, which
# the SDC picks when it is read, so the parasitics must be there first. They
# are read again after it, because the port loads that it sets are timed
# wrongly until then.
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
read_eco_parasitics

# Figures that sign-off judges
proc report_eco_figures {title} {
    puts "ECO: $title"
    foreach corner {slow typical fast} {
        set scene [sta::find_scene $corner]
        puts [format "  %-8s setup %7.3f ns  hold %7.3f ns" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    puts "  pins over the slew limit: [sta::max_slew_violation_count]"
    puts "  pins over the capacitance limit: [sta::max_capacitance_violation_count]"
    set typical [list [sta::find_scene typical]]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $typical max 0 4]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    puts "  worst clock pin slew at typical: $worst ns ($worst_pin)"
}

report_eco_figures "source database"

# Record every instance and the pins of every net
proc record_layout {} {
    set instances {}
    set nets {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $instances $nets]
}
lassign [record_layout] source_instances source_nets

# Set the global router up for incremental routing
source $::env(ECO_ROUTE_HOOK)
global_route -start_incremental

# Find registers on a branch net of the clock tree
# The tree builder leaves a register that sits apart from the others of its
# clock alone in its cluster and connects it to the branch net itself. That
# net drives leaf buffers over several hundred microns, so its slew is too
# slow for a register. Each such register gets a buffer of its own, the same
# cell as the branch driver, placed next to it.
set split 0
foreach clock_pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $clock_pin]
    set branches 0
    foreach load [get_pins -of_objects $net -filter direction==input] {
        set cell [[$load instance] liberty_cell]
        if {$cell eq "NULL" || (![$cell is_buffer] && ![$cell is_inverter])} continue
        set output [sta::sta_to_db_pin [get_pins -of_objects [$load instance] -filter direction==output]]
        if {[$output getNet] ne "NULL"} { incr branches }
    }
    if {!$branches} continue

    set driver [get_pins -of_objects $net -filter direction==output]
    set buffer_cell [get_property [get_cells -of_objects $driver] ref_name]
    set register [sta::sta_to_db_inst [$clock_pin instance]]
    set location [lmap coordinate [$register getLocation] { expr {$coordinate / 1000.0} }]
    puts "ECO: [get_full_name $clock_pin] on [get_full_name $net] with $branches branches, adding $buffer_cell"
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $clock_pin -location $location \
        -buffer_name clkbuf_eco -net_name clknet_eco]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr split
}
puts "ECO: $split registers moved off branch nets"

# Pins that share a net with a port, found on the timing graph
proc port_neighbors {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edges [list [$vertex in_edge_iterator] [$vertex out_edge_iterator]] {
            while {[$edges has_next]} {
                set edge [$edges next]
                foreach other [list [$edge from_pin] [$edge to_pin]] {
                    if {$other ne $pin} { lappend found $other }
                }
            }
            $edges finish
        }
    }
    return $found
}

# Buffer every switching port that meets logic directly
set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set block [ord::get_db_block]
set buffered 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error port $name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set others [port_neighbors $pin]
    set bare {}
    foreach other $others {
        set cell [[$other instance] liberty_cell]
        if {$cell eq "NULL" || ![llength [$cell timing_arc_sets]]} continue
        if {![$cell is_buffer] && ![$cell is_inverter]} { lappend bare [get_full_name $other] }
    }
    if {![llength $bare]} continue

    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / 1000.0}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / 1000.0}]
    set direction [get_property $port direction]
    puts "ECO: $direction $name meets $bare without a buffer, adding $port_buffer"
    if {$direction eq "input"} {
        set net [get_nets -of_objects [lindex $others 0]]
        insert_buffer -buffer_cell $port_buffer -net $net -location [list $x $y] -buffer_name port_eco
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins $port -location [list $x $y] -buffer_name port_eco
    }
    incr buffered
}
puts "ECO: $buffered ports buffered"

# Make the edits of this level
# They come after the search for registers on branch nets, because a clock
# buffer that an edit adds on a leaf net would be taken for a branch.
if {$::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}

# Repair slew and capacitance
# The margin covers the estimate of the nets that the ECO changes. With the
# scaled wire RC, the total load of 95% of the signal nets over 10 fF was
# within 15% of the extracted load on the source database.
repair_design -slew_margin 15 -cap_margin 15

# Upsize the drivers of constant nets that are near the slew limit
# repair_design leaves a net whose value a tie cell holds, but sign-off still
# times its slew: in run r13 a nor4_1 with one input tied high drove three
# loads at 1.544 ns at ss, against its limit of 1.492 ns. Such a driver takes
# the next drive strength of its cell while its output slew at the slow corner
# is over 1.2 ns.
set slow_scenes [list [sta::find_scene slow]]
set upsized 0
foreach pin [get_pins -hierarchical * -filter direction==output] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [string match *conb* [get_name $cell]]} continue
    set slew [expr {max([[lindex [$pin vertices] 0] slew_scenes_string rise $slow_scenes max 0 4], \
        [[lindex [$pin vertices] 0] slew_scenes_string fall $slow_scenes max 0 4])}]
    if {$slew <= 1.2} continue
    if {![regexp {^(.*_)(\d+)$} [get_name $cell] -> family size]} continue
    set bigger ""
    foreach candidate {2 4 8 12 16} {
        if {$candidate <= $size} continue
        set found [get_lib_cells -quiet */$family$candidate]
        if {[llength $found]} { set bigger [lindex $found 0]; break }
    }
    if {$bigger eq ""} continue
    puts [format "ECO: %s drives a constant net at %.3f ns, now %s" [get_full_name $inst] $slew [get_name $bigger]]
    replace_cell [get_full_name $inst] [get_name $bigger]
    incr upsized
}
puts "ECO: $upsized drivers of constant nets upsized"

# Repair setup and hold at both corners
# The margin covers the estimate of the changed nets. After this ECO the
# session read setup 45 ps and hold 2 ps better than sign-off did.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Repair setup and hold in the shift mode
# The flow times only the functional mode, where scan_en has no input delay,
# so the paths from scan_en to the SCE pins of the scan flops and clock gates
# are first timed here (hold -0.11 ns at ff after the clock tree of a CI
# build). The shift SDC stands in for the functional one while they are
# repaired, and the functional one is read again after it. The flow's
# functional SDC leaves scan_en free, and the shift mode's delay on it cannot
# be unset, so scan_en is then held at 0 as in sign-off's functional mode.
# Otherwise every later report and the written SDC time scan_en at the
# functional period (-33.57 ns in the partition's final report of run r13).
# No repair follows.
unset_case_analysis [get_ports scan_en]
source $::env(ECO_SHIFT_SDC_FILE)

# Hold scan_en at each partition pin to the partition's budget
# The specification gives the top 20.0 ns from the clock edge to a partition's
# scan_en pin, while the top's shift mode alone allows the whole period less
# the partition's own scan_en tree (arrival up to 30.56 ns at u_part3 at ss on
# run r13's top with the partition's final views). The repair therefore takes
# a maximum delay from the scan_en port, whose 12.5 ns input delay it counts,
# to the driver of each partition pin's net: at the pin itself the maximum
# delay would take the partition's scan_en setup (21.9 ns) off it. Flat timing
# measures the budget from the mean clock arrival of the partition's registers
# (2.72 ns behind the partition's clock pin at ss in run r13, more with the
# top's tree), so the limit at the driver is 21.0 ns: 20.0 ns and that
# arrival, less 1.7 ns for the last wire and for margin. At 19.5 ns the
# second pass of run r13's top found -0.496 ns from its extraction, and the
# repair stopped there with RSZ-0074 on the input buffer's net. It is a repair
# target only: it is removed before the functional SDC is read again, and
# sign-off and the flat timing check the budget themselves. A repair error in
# this step is reported and the stage goes on, so that sign-off judges the
# result.
set part_scan_drivers {}
foreach pin [get_pins -quiet -hierarchical */scan_en] {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || [get_name $cell] ne "corr_part"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend part_scan_drivers $driver
    }
}
if {[llength $part_scan_drivers]} {
    set_max_delay 21.0 -from [get_ports scan_en] -to $part_scan_drivers
    puts "ECO: shift mode, scan_en to the drivers of [llength $part_scan_drivers] partition pins held to 21.0 ns"
}
read_eco_parasitics
puts [format "ECO: shift mode, setup %.3f ns and hold %.3f ns before repair" [worst_slack -max] [worst_slack -min]]
foreach side {setup hold} {
    if {[catch {repair_timing -$side -${side}_margin 0.05} message]} {
        puts "ECO: shift mode, $side repair stopped: $message"
    }
}
puts [format "ECO: shift mode, setup %.3f ns and hold %.3f ns after repair" [worst_slack -max] [worst_slack -min]]
if {[llength $part_scan_drivers]} {
    foreach driver $part_scan_drivers {
        set path [find_timing_paths -to $driver -path_delay max]
        if {[llength $path]} {
            puts [format "ECO: shift mode, scan_en at %s, slack %.3f ns to 21.0 ns" [get_full_name $driver] \
                [get_property $path slack]]
        }
    }
    unset_path_exceptions -from [get_ports scan_en] -to $part_scan_drivers
}
source $::env(ECO_SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
read_eco_parasitics

report_eco_figures "after repair, changed nets estimated"

# Legalize new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $source_instances $name] || [lindex [dict get $source_instances $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: legalizing [llength $changed] new or resized cells"
source $::env(ECO_PADDING_HOOK)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Check the placement without the tie cell padding
# Nine tie cells of the source database already sit closer than the padding,
# which sign-off's placement check does not apply.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

# Find every net whose pins changed or moved
lassign [record_layout] eco_instances eco_nets
set touched {}
dict for {name pins} $eco_nets {
    if {![dict exists $source_nets $name] || [dict get $source_nets $name] ne $pins} { dict set touched $name 1 }
}
dict for {name placement} $eco_instances {
    if {[dict exists $source_instances $name] && [dict get $source_instances $name] eq $placement} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}

# Remove their wires and route them again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Repair antennas at global routing, by the level's hook (none in the
# partition), so that the one detailed route that follows routes the diodes
# and jumpers with the rest. The hook defines eco_antenna_repair, for the nets
# that global routing has just routed, and eco_antenna_round, for a round
# after detailed routing.
if {$::env(ECO_ANTENNA_HOOK) ne ""} {
    source $::env(ECO_ANTENNA_HOOK)
    eco_antenna_repair
}

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas that the new wires still break
# Each round routes the repaired nets again, which can break a rule on a net
# that passed before. In run r11 the fifth round left u_cfg_router/net4793
# 4.7% over its met3 ratio, and in run r12 the first pass stayed at three
# violations from its third round on, 14 minutes a round. Diodes for nets 20%
# inside their ratio made it worse (782 diodes and 21 violations after the
# partition's first round). So the rounds go on to twice the flow's count
# while each one lowers the count, and a violation left is written to the
# report and judged by sign-off's antenna check. A level with an antenna hook
# makes its own rounds (eco_antenna_round).
set antenna_rounds 0
set antenna_left [check_antennas]
while {$antenna_left && $antenna_rounds < 2 * $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    if {$::env(ECO_ANTENNA_HOOK) ne ""} {
        eco_antenna_round
    } else {
        repair_antennas
    }
    detailed_route {*}$route_arguments
    incr antenna_rounds
    set antenna_before $antenna_left
    set antenna_left [check_antennas]
    puts "ECO: antenna round $antenna_rounds, $antenna_before violations before and $antenna_left after"
    if {$antenna_left >= $antenna_before} break
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
puts "ECO: $antenna_rounds antenna rounds, $antenna_left violations left"
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

report_eco_figures "after routing, changed nets estimated"

# Fill and connect the supplies of new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
