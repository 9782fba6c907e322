# Partition ECO edits

# Buffer every feedthrough pin beside the pin
# The bus runs about 460 um on met3 from the midway register to each east pin
# and about 230 um from each west pin to its first gate. At the top a west
# pin's gates and the neighbour's east wire join into one met3 piece, which
# neither partition's antenna check sees. With a buffer at each pin, the long
# wires end on gates and drivers inside the partition, where its own repair
# sees them, and the nets across the channel are a few microns long.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set inset 4.0
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match snap_* $name]} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$bterm getIoType] eq "INPUT"} {
        set x [expr {[$box xMax] / $micron + $inset}]
        set loads [lmap iterm [$net getITerms] {
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins $loads -location [list $x $y] \
            -buffer_name feed_in_eco -net_name feed_in_eco_net
    } else {
        set x [expr {[$box xMin] / $micron - $inset}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [$net getName] -location [list $x $y] \
            -buffer_name feed_out_eco -net_name feed_out_eco_net
    }
    incr buffered
}
puts "part_eco: $buffered feedthrough pins buffered beside the pin"
