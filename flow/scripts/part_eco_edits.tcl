# Partition ECO edits

# Buffer every signal pin beside the pin
# At the top, the metal inside the partition on a pin's net joins the top's
# wire on the same net into one piece, which neither level's antenna check
# sees whole. The feedthrough bus runs about 460 um on met3 from the midway
# register to each east pin, and the first gate behind a south input pin can
# lie several hundred microns inside (tbl_bds_rvalid, 530 um of met2 and met4
# to its input buffer in run r17). With a buffer at each pin, the long wires
# end on gates and drivers inside the partition, where its own repair sees
# them, and the partition adds a few microns to each net of the top. The
# clock pin is left to the clock tree.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set inset 4.0
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name eq "clk" || $net eq "NULL" || [$net isSpecial]} continue

    # Step inside from the edge that the pin sits on
    set box [$bterm getBBox]
    set x [expr {[$box xCenter] / $micron}]
    set y [expr {[$box yCenter] / $micron}]
    if {[$box xMin] <= [$die xMin]} {
        set x [expr {[$box xMax] / $micron + $inset}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {[$box xMin] / $micron - $inset}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set y [expr {[$box yMax] / $micron + $inset}]
    } else {
        set y [expr {[$box yMin] / $micron - $inset}]
    }

    set prefix [expr {[string match snap_* $name] ? "feed" : "pin"}]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] {
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        if {![llength $loads]} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins $loads -location [list $x $y] \
            -buffer_name ${prefix}_in_eco -net_name ${prefix}_in_eco_net
    } else {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [$net getName] -location [list $x $y] \
            -buffer_name ${prefix}_out_eco -net_name ${prefix}_out_eco_net
    }
    incr buffered
}
puts "part_eco: $buffered signal pins buffered beside the pin"
