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

# Delay the register trees by one buffer at their roots
# Flat timing of run r2 found the partition registers 0.31 ns after the mean
# of the top's registers at ss, and that of the clean-checkout build 0.13 to
# 0.21 ns after it at ss and 0.02 to 0.06 ns at ff. A clkbuf_16 ahead of the
# root of each register tree (the builder's register net of the north tree and
# the south net's buffer) moves the top's registers, and the SRAMs on their
# leaves, about 0.25 ns later at ss and 0.07 ns at ff, and leaves the
# partitions, which hang on the north tree's macro net, where they are.
if {$::env(TOP_ECO_ROOT_BUFFER)} {
    set roots {}
    foreach net [$block getNets] {
        if {[regexp {^clk(_[^/]*)?_regs$} [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend roots [$iterm getInst] }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clk_south* [$inst getName]]} { lappend roots $inst }
    }
    if {[llength $roots] == 0} {
        error "top_eco: no register tree root found"
    }
    foreach root_driver $roots {
        set root_input [$root_driver findITerm A]
        lassign [$root_input getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [$root_driver getName]/A] \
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
