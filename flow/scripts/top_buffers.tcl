# Top buffer edits

# Buffer register outputs that cross the SRAM row
# The row is about 420 um tall and no repeater can stand on it. The placement
# estimate of such a wire was about half of its routed load, so a register
# in the north channel was left driving 206 fF across u_gps_a against its
# 194 fF limit (runs/top_route.rst). A buf_8 beside the register drives the
# far loads instead.
proc buffer_row_crossings {height} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set crossing 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found qx qy
        set far {}
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || ![$load isInputSignal]} continue
            lassign [$load getAvgXY] found lx ly
            if {abs($ly - $qy) > $height * $micron} {
                lappend far [[$load getInst] getName]/[[$load getMTerm] getName]
            }
        }
        if {![llength $far]} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far \
            -location [list [expr {$qx / double($micron)}] [expr {$qy / double($micron)}]] \
            -buffer_name cross_row -net_name cross_row_net
        incr crossing
    }
    puts "top_buffers: $crossing register outputs buffered across the SRAM row"
}

# Split wide leaves of the register tree
# The read data registers stand in a thin row along the SRAM data pins, and
# the builder's clusters there spread over up to 650 um, which left their
# clock pins at 185 ps of slew at tt against 150 ps (runs/top_route.rst).
# Each such leaf is cut in halves until no group spans more than the given
# width and height together. The group nearest the leaf buffer keeps it, and
# every other group gets a copy of that buffer on the same parent net, so the
# depth of the tree is kept.
proc load_span {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_loads {loads span} {
    lassign [load_span $loads] width height
    if {$width + $height <= $span || [llength $loads] < 2} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed [lmap load $loads { list $load {*}[lrange [$load getAvgXY] 1 2] }]
    set sorted [lmap entry [lsort -integer -index $axis $keyed] { lindex $entry 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_loads [lrange $sorted $half end] $span]]
}

# Drive every group but the one nearest the driver from a copy of it
# Each copy stands at the centre of its group, on the driver's input net, so
# the depth of the tree is kept. Returns the count of copies so far.
proc copy_driver_to_groups {driver groups prefix count} {
    set block [ord::get_db_block]
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    lassign [$driver getAvgXY] found dx dy

    # Keep the group nearest the driver on it
    set keep ""
    set keep_distance 0
    set centres {}
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign [$load getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]
        lappend centres [list $cx $cy]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$keep eq "" || $distance < $keep_distance} {
            set keep $group
            set keep_distance $distance
        }
    }

    # Give every other group a copy at its centre
    foreach group $groups centre $centres {
        if {$group eq $keep} continue
        incr count
        set name "${prefix}_$count"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        lassign $centre cx cy
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $copy_net
        foreach load $group {
            $load disconnect
            $load connect $copy_net
        }
    }
    return $count
}

proc split_wide_leaves {span_um prefix} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set span [expr {$span_um * $micron}]

    # Find the leaves: a clock buffer that drives register clock pins
    set leaf_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        if {![llength [lsearch -all -inline [lmap load $loads { [$load getMTerm] getName }] CLK]]} continue
        lappend leaf_nets [list $net $driver $loads]
    }

    set split_count 0
    foreach leaf $leaf_nets {
        lassign $leaf net driver loads
        set groups [split_loads $loads $span]
        if {[llength $groups] < 2} continue
        set split_count [copy_driver_to_groups $driver $groups $prefix $split_count]
        puts [format "top_buffers: %s split in %d groups, %.0f um wide" [$net getName] [llength $groups] \
            [expr {[tcl::mathop::+ {*}[load_span $loads]] / double($micron)}]]
    }
    puts "top_buffers: $split_count leaf buffers added for wide leaves"
}

# Split crowded branches of the register tree
# Every copy that split_wide_leaves adds hangs on the parent branch net. In
# the first ECO with it, the branch clknet_4_10__leaf_clk_regs took 17 copies,
# 34 loads over 1.4 mm, and its 1.24 ns of slew clocked the FIFO of u_part3
# 0.6 ns late, so the hold budget of three output groups of u_part3 failed in
# flat timing (runs/top_route.rst). A branch with more loads than the given
# count is cut in halves by position until no group has more, and every
# group but the one nearest the branch buffer gets a copy of that buffer on
# the same parent net.
proc split_crowded_branches {max_loads prefix} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $max_loads} continue
        set branch_buffer [$driver getInst]
        if {![string match *clkbuf* [[$branch_buffer getMaster] getName]]} continue
        if {[lsearch -exact [lmap load $loads { [$load getMTerm] getName }] CLK] >= 0} continue
        set parent [[$branch_buffer findITerm A] getNet]
        if {$parent eq "NULL"} continue

        # Halve the loads until every group is small enough
        set groups [list $loads]
        while {[tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > $max_loads} {
            set next {}
            foreach group $groups {
                if {[llength $group] <= $max_loads} {
                    lappend next $group
                    continue
                }
                lassign [load_span $group] width height
                set axis [expr {$width >= $height ? 1 : 2}]
                set keyed [lmap load $group { list $load {*}[lrange [$load getAvgXY] 1 2] }]
                set sorted [lmap entry [lsort -integer -index $axis $keyed] { lindex $entry 0 }]
                set half [expr {[llength $sorted] / 2}]
                lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
            }
            set groups $next
        }

        set added [copy_driver_to_groups $driver $groups $prefix $added]
        puts [format "top_buffers: %s split in %d groups of at most %d loads" [$net getName] [llength $groups] $max_loads]
    }
    puts "top_buffers: $added branch buffers added for crowded branches"
}
