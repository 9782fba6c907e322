# Top clock tree antenna diodes

# Put an antenna diode beside every sink of the clock tree but the registers
# The flow's diode rounds after detailed routing route each net that gets a
# diode again from the global route, which may then take a tree net's
# non-default rule off to ease congestion (GRT-0273) and detour it. With a
# diode at each clock buffer, partition and SRAM clock pin from the start,
# the tree's nets are routed once, with their rules, and no later round needs
# to touch them. Register leaves are short and are left alone.
proc clock_tree_diodes {prefix} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set near [expr {15 * $micron}]
    set step [expr {3 * $micron}]
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set has_driver 0
        set diodes {}
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set has_driver 1
            } elseif {[$master getName] eq "sky130_fd_sc_hd__diode_2"} {
                lappend diodes [lrange [$iterm getAvgXY] 1 2]
            } elseif {[$master isBlock]} {
                lappend sinks $iterm
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_} [$master getName]]} {
                # Skip the tree's dummy loads, whose outputs drive nothing
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend sinks $iterm }
                }
            }
        }
        if {!$has_driver} continue
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y

            # Step off a macro's nearest edge into the core
            if {[[[$sink getInst] getMaster] isBlock]} {
                set box [[$sink getInst] getBBox]
                set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
            }

            set covered 0
            foreach diode $diodes {
                lassign $diode dx dy
                if {abs($dx - $x) + abs($dy - $y) <= $near} { set covered 1 }
            }
            if {$covered} continue
            set diode [odb::dbInst_create $block $diode_master ${prefix}_$added]
            [$diode findITerm DIODE] connect $net
            $diode setLocation [expr {int($x)}] [expr {int($y)}]
            $diode setPlacementStatus PLACED
            lappend diodes [list $x $y]
            incr added
        }
    }
    puts "top_buffers: $added antenna diodes beside clock buffers and macro clock pins"
}
