# Top repair after the clock tree

set block [ord::get_db_block]

# Split wide leaves of the register tree
source [file join [file dirname [info script]] top_buffers.tcl]
split_wide_leaves 150 clkleaf_split
split_crowded_branches 16 clkbranch_split

# Join each SRAM clock pin to the nearest leaf of the register tree
# A leaf net is one that a tree buffer drives and that reaches register clock
# pins, so the SRAM is clocked with the registers beside it.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
    error "top_cts: no leaf net of the register tree found"
}
foreach pin $::top_sram_clock_pins {
    lassign $pin inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "top_cts: %s/%s on %s, %.0f um from its driver" $inst_name $pin_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_PATH)
estimate_parasitics -placement

# Give each partition clock pin a buffer beside it
# The tree balances each partition by the insertion delay of its model, which
# left u_part2 and u_part3 0.14 to 0.16 ns early at ff in the first flat
# timing. One buffer at the pin moves a partition about 0.07 ns later at ff
# and 0.17 ns at ss. It also keeps the long wire from the tree on a net of its
# own. The global router keeps its clock layer range only for clock nets that
# reach no register clock pin, and it counts a partition's clk pin as one, so
# a tree net ending on u_part0/clk was routed as a signal on met1 and met2 in
# run r3 (2.4 mm, 1.94 ns of slew at the pin).
foreach name $::env(TOP_PART_CLOCK_DELAY) {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found px py
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$iterm getNet] getName] -load_pins [list $name/clk] \
        -location [list [expr {$px / double($micron)}] [expr {$py / double($micron) - 10.0}]] \
        -buffer_name clkdelay_$name -net_name clkdelay_${name}_net
    puts "top_cts: clock buffer clkdelay_$name at the clk pin of $name"
}

# Give the tree's nets their antenna diodes before routing
source [file join [file dirname [info script]] top_clock_diodes.tcl]
clock_tree_diodes clkdiode

estimate_parasitics -placement

# Report where the tree clocks each kind of sink
source [file join [file dirname [info script]] top_clock_report.tcl]

# Repair setup and hold at both corners and legalize
repair_timing_helper
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
source [file join [file dirname [info script]] top_clock_report.tcl]

# Connect the supplies of new cells
global_connect
