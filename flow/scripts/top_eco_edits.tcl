# Top ECO edits

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Take the partition's pin antenna areas from its final abstract
# The database holds the partition master of the abstract after the clock
# tree, whose pins state the gates of the unrouted partition, before its hold
# and repair buffers (scan_en states 1.485 um2 there and 0.126 um2 in the
# final abstract). Each pin's antenna model is replaced by the final
# abstract's areas, so that this stage's repair and sign-off's check see the
# routed partition.
set part_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */corr_part.lef]
if {$part_lef eq ""} { error "top_eco: no corr_part.lef among ADDITIONAL_LEFS" }
set stream [open $part_lef]
set pin ""
set part_areas [dict create]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { dict set part_areas $pin {0.0 0.0} }
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set part_areas $pin [list $area [lindex [dict get $part_areas $pin] 1]] }
    if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} { dict set part_areas $pin [list [lindex [dict get $part_areas $pin] 0] $area] }
}
close $stream

# Find the partition pins whose nets climb above the pin's layer inside
# Such a net joins its gates to the top's wires only through the higher
# metal, so the pieces of the pin's layer and below meet no gate inside. Each
# such input is given here the 0.06 um2 of an input with no gate: with
# the buffer's gate area of the abstract, check_antennas read 1,441.6 on the
# met3 of u_part3's tbl_sec_rvalid where the GDS gave 5,941.2 (run r18).
set climbing {}
set stream [open [file join [file dirname $part_lef] pin_layers.txt]]
foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} { error "top_eco: unparsed pin layer line: $line" }
    lassign $line name direction pin_layer inside_layer
    if {$inside_layer ne $pin_layer} { lappend climbing $name }
}
close $stream

set part_master [[ord::get_db] findMaster corr_part]
set updated 0
set lowered 0
foreach mterm [$part_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {![dict exists $part_areas $name]} { error "top_eco: pin $name of corr_part is not in $part_lef" }
    lassign [dict get $part_areas $name] gate diff
    if {$gate > 0 && $name in $climbing} {
        set gate 0.06
        incr lowered
    }
    set model [$mterm createDefaultAntennaModel]
    if {$gate > 0} { $model addGateAreaEntry $gate }
    if {$diff > 0} { $mterm addDiffAreaEntry $diff }
    incr updated
}
puts "top_eco: antenna areas of $updated corr_part pins taken from [file tail [file dirname $part_lef]]/corr_part.lef,\
    $lowered inputs whose nets climb inside at 0.06 um2"

# Rename nets that share a name with an instance
# A SPEF name map gives both the same index, and sign-off's extraction then
# left such nets without parasitics (93 nets of run r3, the buffer nets of the
# placement and clock tree hooks before they were given names of their own).
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
puts "top_eco: $renamed nets renamed apart from their instances"

# Split nets whose slew is over the limit at an antenna diode
# This comes before the database edits below, after which insert_buffer
# stops with EST-0104.
source [file join [file dirname [info script]] top_eco_diode_split.tcl]

# Trim the register trees to the partitions' final clock trees
# The top's tree is balanced on the partition's abstract after its clock tree,
# whose registers are clocked about 0.19 ns earlier at ss than those of the
# routed partition. A fixed clkbuf_16 at the roots overshot in run r11 (the
# partition registers 0.105 to 0.185 ns early at ss). The trim sessions time
# each choice of cell at ss and at ff from this database's extraction, and the
# choice whose worst partition lies nearest the top registers' mean is taken.
source [file join [file dirname [info script]] top_tree_roots.tcl]
set trims {}
foreach corner {slow fast} {
    set stream [open $::env(ECO_CLOCK_TRIM_DIR)/clock_trim_$corner.txt]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set cell [lindex $line 0]
        set result [lrange $line 1 end]
        if {[llength $result] != 8} { error "top_eco: unparsed trim line: $line" }
        dict lappend trims $cell {*}[dict values $result]
    }
    close $stream
}
set best ""
dict for {cell values} $trims {
    if {[llength $values] != 8} { error "top_eco: trim $cell lacks a corner" }
    set worst [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
    puts [format "top_eco: trim %-16s worst partition offset %.3f ns (%s)" $cell $worst $values]
    if {$best eq "" || $worst < $best_worst} {
        set best $cell
        set best_worst $worst
    }
}
if {$best_worst > 0.15} {
    puts [format "top_eco: no trim brings every partition within 0.15 ns, flat timing will fail (best %s, %.3f ns)" \
        $best $best_worst]
}
puts [format "top_eco: trim %s, worst partition offset %.3f ns" $best $best_worst]
if {$best ne "none"} {
    foreach root_driver [register_tree_roots] {
        lassign [[$root_driver findITerm A] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__$best -load_pins [list [$root_driver getName]/A] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clkroot_eco -net_name clkroot_eco_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        puts "top_eco: clock buffer [get_full_name $buffer] ahead of [$root_driver getName]"
    }
}

# Buffer the register outputs that cross the SRAM row, split wide leaves and
# the branches that they crowd
# Both are done in the hooks of placement and clock tree, where they find more
# room. Here they act only on a database built without them.
source [file join [file dirname [info script]] top_buffers.tcl]
buffer_row_crossings 300

# Take the antenna diodes off the clock nets while the splits count loads
# The splits count every load of a net, and with the tree's diodes the first
# ECO of run r18 found 35 branches crowded that the clock tree hook had left
# at 16 buffers or fewer, and routed their parent nets again (up to 3.1 mm
# for a span of 750 um). Each diode goes back, after the splits, to the net
# of the clock sink that was nearest to it.
set clock_diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach sink [$net getITerms] {
        if {$sink eq $iterm || [$sink isOutputSignal]} continue
        if {[[[$sink getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
        lassign [$sink getAvgXY] found sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $sink
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} continue
    lappend clock_diodes [list $iterm $nearest]
    $iterm disconnect
}

split_wide_leaves 150 clkleaf_eco
split_crowded_branches 16 clkbranch_eco

# Split the branches just made by the side of the SRAM row and by length
# split_crowded_branches halves a branch's loads along its longer side only.
# In the final top of run r12 that gave clkbranch_eco_1, at the south edge, a
# leaf buffer of the north channel (clkbuf_leaf_31_clk_south_net6136, 450 um
# away across u_gps_b) and eleven leaves over 917 um of the south edge: 0.457
# pF at ss, 1.59 ns through the buffer, and the port register
# u_gps_b_port0/response_data[0] 0.666 ns after the port registers' mean
# against 0.5 ns (signoff clocks, port_skew). So each such branch's loads are
# grouped by the side of the SRAM row that they are on, a group longer than
# 600 um is halved, and every group but the one nearest the branch buffer
# gets a copy of it from the parent net. On that database with estimated
# wires this moved the register's clock 0.32 ns earlier, and the mean of all
# top register clock pins by 0.002 ns.
proc sram_row_span {} {
    set low ""
    set high ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} { error "top_eco: no SRAM found for the SRAM row" }
    return [list $low $high]
}
proc split_branch_sides {branch_prefix max_span_um prefix} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [sram_row_span] row_low row_high
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        if {![string match ${branch_prefix}_* [[$driver getInst] getName]]} continue
        set north {}
        set south {}
        foreach load $loads {
            if {2 * [lindex [$load getAvgXY] 2] > $row_low + $row_high} { lappend north $load } else { lappend south $load }
        }
        set groups {}
        foreach group [list $north $south] {
            if {![llength $group]} continue
            lassign [load_span $group] width height
            if {[llength $group] > 1 && max($width, $height) > $max_span_um * $micron} {
                set axis [expr {$width >= $height ? 1 : 2}]
                set keyed [lmap load $group { list $load {*}[lrange [$load getAvgXY] 1 2] }]
                set sorted [lmap entry [lsort -integer -index $axis $keyed] { lindex $entry 0 }]
                set half [expr {[llength $sorted] / 2}]
                lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
            } else {
                lappend groups $group
            }
        }
        if {[llength $groups] < 2} continue
        puts "top_eco: branch [$net getName] split into [llength $groups] groups of [join [lmap g $groups { llength $g }] {, }] loads"
        set added [copy_driver_to_groups $driver $groups $prefix $added]
    }
    puts "top_eco: $added branch copies by the side of the SRAM row and by length"
}
split_branch_sides clkbranch_eco 600 clkside_eco

foreach entry $clock_diodes {
    lassign $entry iterm sink
    $iterm connect [$sink getNet]
}
puts "top_eco: [llength $clock_diodes] clock net diodes taken off for the splits and put back"

# Give each far SRAM clock pin a buffer of its own
# The clock tree hook joins each SRAM clock pin to the nearest leaf net, and
# the longest of these wires (up to 290 um) left the registers on the same
# leaf at 183 ps of clock slew at tt.
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($px - $dx) + abs($py - $dy)) / $micron}]
        if {$distance < 100.0} continue
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$inst getName]/$name] \
            -location [list [expr {$px / $micron}] [expr {$py / $micron}]] -buffer_name clksram_eco -net_name clksram_eco_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        puts [format "top_eco: clock buffer %s for %s/%s, %.0f um from its leaf driver" [get_full_name $buffer] \
            [$inst getName] $name $distance]
    }
}

# Feed each partition's scan_en pin from the port's input buffer
# The flow holds scan_en constant, so placement repair built its net as one
# fanout tree for slew only, and in run r13 the partitions' pins hung 20 to 25
# buffers deep (buf_6 cells with about 40 loads each): scan_en reached them
# 28.0 to 33.3 ns after the clock edge at ss, against the specification's
# budget of 20.0 ns. Each partition pin is taken off that tree and given a
# buf_8 of its own beside the input buffer, whose long wire the repair below
# buffers for slew.
proc scan_en_root {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_en]
    if {$bterm eq "NULL"} { error "top_eco: no scan_en port" }
    set net [$bterm getNet]
    # Step through the single-load buffers and delay cells behind the port
    while 1 {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} break
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        if {$output eq "" || [$output getNet] eq "NULL"} break
        set net [$output getNet]
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "top_eco: scan_en has no input buffer" }
    return [list $net $driver]
}
lassign [scan_en_root] scan_root scan_driver
set scan_driver_box [$scan_driver getBBox]
set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set fed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    set pin [$inst findITerm scan_en]
    incr fed
    if {[$pin getNet] eq $scan_root} continue
    # Database calls, as the other edits here, which the estimate below follows
    set name "scanen_eco_[$inst getName]"
    set buffer [odb::dbInst_create $block $scan_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    [$buffer findITerm A] connect $scan_root
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation [$scan_driver_box xMin] [$scan_driver_box yMin]
    $buffer setPlacementStatus PLACED
    puts "top_eco: [$inst getName]/scan_en fed by $name from [$scan_driver getName]"
}
if {$fed != 4} { error "top_eco: $fed partition scan_en pins fed, 4 expected" }

# Give the clock nets that the edits made their antenna diodes
source [file join [file dirname [info script]] top_clock_diodes.tcl]
clock_tree_diodes clkdiode_eco

# Give the nets into partition and SRAM pins room for the metal inside them
# check_antennas sees a macro only through its LEF, and the final GDS adds
# the macro's own metal on a pin's net to the top's wires at that pin. A diode
# beside the pin joins every piece that meets there. It goes beside each
# partition pin whose net inside climbs above the pin's layer (the partition's
# pin_layers.txt), since its gates and drivers then join the top's wires only
# through the higher layer, and beside each partition or SRAM input whose net
# stands above 70% of a side-area ratio (the margin of the jumpers at global
# routing).
proc antenna_fractions {report} {
    set stream [open $report]
    set fractions [dict create]
    set net ""
    set partial 0.0
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
        if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required] && $required > 0} {
            set fraction [expr {$partial / $required}]
            if {![dict exists $fractions $net] || $fraction > [dict get $fractions $net]} {
                dict set fractions $net $fraction
            }
        }
    }
    close $stream
    if {![dict size $fractions]} { error "top_eco: no side-area ratio read from $report" }
    return $fractions
}

# Find the instance pins of the climbing nets
set diode_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    foreach name $climbing {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} { error "top_eco: corr_part has no pin $name" }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        dict set diode_pins "[$inst getName]/$name" $iterm
    }
}
set climbing_pins [dict size $diode_pins]

# Find the macro inputs of nets near their ratio
set antenna_report $::env(REPORTS_DIR)/6_0_eco_macro_antennas.log
check_antennas -verbose -report_file $antenna_report
set limit [expr {1.0 - $::env(ANTENNA_JUMPER_MARGIN) / 100.0}]
set near_nets 0
dict for {name fraction} [antenna_fractions $antenna_report] {
    if {$fraction <= $limit} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map [list \\ {}] $name]] }
    if {$net eq "NULL"} { error "top_eco: the antenna report names $name, which is no net" }
    if {[$net getSigType] eq "CLOCK"} continue
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            dict set diode_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
            set found 1
        }
    }
    if {$found} {
        puts [format "top_eco: %s at %.0f%% of its ratio" [$net getName] [expr {100.0 * $fraction}]]
        incr near_nets
    }
}

# Place a diode beside each pin, off the macro's nearest edge
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set step [expr {3 * $micron}]
set macro_diodes 0
dict for {name iterm} $diode_pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set diode [odb::dbInst_create $block $diode_master macrodiode_eco_$macro_diodes]
    [$diode findITerm DIODE] connect [$iterm getNet]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    incr macro_diodes
}
puts "top_eco: $macro_diodes diodes beside macro pins, $climbing_pins partition pins whose nets climb inside\
    and the macro inputs of $near_nets nets above 70% of a ratio"

# Estimate every net again and read the extraction over it
# The edits above are database calls, which the parasitics estimator does not
# follow: with no trim buffer inserted ahead of them, the first repair after
# them stopped with EST-0104 (run r13). The nets that the edits split keep
# their extraction, with the moved loads left out, until the second pass
# extracts the edited database.
estimate_parasitics -placement
read_eco_parasitics
