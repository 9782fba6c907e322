# Top repair after the clock tree

set block [ord::get_db_block]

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

# Delay the clock of the partitions that the tree clocks early
# The tree balances each partition by the insertion delay of its model, which
# leaves u_part2 and u_part3 0.14 to 0.16 ns early at ff in flat timing. One
# buffer at the pin moves them about 0.07 ns later at ff and 0.17 ns at ss.
foreach name $::env(TOP_PART_CLOCK_DELAY) {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found px py
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$iterm getNet] getName] -load_pins [list $name/clk] \
        -location [list [expr {$px / double($micron)}] [expr {$py / double($micron) - 10.0}]] \
        -buffer_name clkdelay_$name -net_name clkdelay_$name
    puts "top_cts: clock buffer clkdelay_$name at the clk pin of $name"
}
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
