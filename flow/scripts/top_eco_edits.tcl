# Top ECO edits

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Delay the register tree by one buffer at its root
# Flat timing of run r2 found the partition registers 0.31 ns after the mean
# of the top's registers at ss and 0.08 to 0.10 ns after it at ff. A clkbuf_16
# at the root of the register tree moves the top's registers, and the SRAMs on
# its leaves, about 0.25 ns later at ss and 0.07 ns at ff.
set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} {
    error "top_eco: the register tree has no root net clk_regs"
}
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root_driver [$iterm getInst] }
}
set root_input [$root_driver findITerm A]
lassign [$root_input getAvgXY] found x y
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [$root_driver getName]/A] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clkroot_eco -net_name clkroot_eco]
[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
puts "top_eco: clock buffer [get_full_name $buffer] ahead of [$root_driver getName]"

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
            -location [list [expr {$px / $micron}] [expr {$py / $micron}]] -buffer_name clksram_eco -net_name clksram_eco]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        puts [format "top_eco: clock buffer %s for %s/%s, %.0f um from its leaf driver" [get_full_name $buffer] \
            [$inst getName] $name $distance]
    }
}

# Buffer register outputs that cross the SRAM row
# A register in the north channel that feeds a repeater in the south channel
# drives about 450 um of wire over an SRAM, where no repeater can stand. A
# buf_8 beside the register then drives that wire in its place.
set crossing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found qx qy
    set far {}
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found lx ly
        if {abs($ly - $qy) / $micron > 300.0} {
            lappend far [[$load getInst] getName]/[[$load getMTerm] getName]
        }
    }
    if {![llength $far]} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far \
        -location [list [expr {$qx / $micron}] [expr {$qy / $micron}]] -buffer_name cross_eco -net_name cross_eco
    incr crossing
    puts "top_eco: buf_8 beside [$inst getName] for [llength $far] loads across the SRAM row"
}
puts "top_eco: $crossing register outputs buffered across the SRAM row"

# Split wide leaves of the register tree
# The read data registers of an SRAM port stand along the macro's data pins,
# and a leaf buffer that serves them from the middle drives up to 340 um of
# wire each way, which left its registers at 185 ps of clock slew at tt. The
# loads more than 200 um from the leaf buffer on each side get a clkbuf_8
# of their own.
set split_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    set sides {west {} east {}}
    foreach load [$net getITerms] {
        if {$load eq $driver || [[$load getMTerm] getName] ne "CLK"} continue
        lassign [$load getAvgXY] found lx ly
        if {abs($lx - $dx) + abs($ly - $dy) < 200.0 * $micron} continue
        dict lappend sides [expr {$lx < $dx ? "west" : "east"}] $load
    }
    dict for {side loads} $sides {
        if {![llength $loads]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [$load getAvgXY] found lx ly
            set sum_x [expr {$sum_x + $lx}]
            set sum_y [expr {$sum_y + $ly}]
        }
        set pins [lmap load $loads { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
            -location [list [expr {$sum_x / [llength $loads] / $micron}] [expr {$sum_y / [llength $loads] / $micron}]] \
            -buffer_name clkleaf_eco -net_name clkleaf_eco]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr split_leaves
        puts "top_eco: clkbuf_8 for [llength $loads] registers $side of [[$driver getInst] getName]"
    }
}
puts "top_eco: $split_leaves leaf groups split off"
