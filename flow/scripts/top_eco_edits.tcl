# Top ECO edits

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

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
split_wide_leaves 150 clkleaf_eco
split_crowded_branches 16 clkbranch_eco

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
