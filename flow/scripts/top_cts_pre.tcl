# Top clock tree setup

source [file join [file dirname [info script]] top_padding.tcl]

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, balanced by the
# insertion delay in their Liberty. The partitions need that, but the SRAMs
# have none and would be clocked well before the registers around them. Their
# clock pins are joined to the register tree once it is built.
set block [ord::get_db_block]
set ::top_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::top_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "top_cts: [llength $::top_sram_clock_pins] SRAM clock pins held off the tree"

# Split the clock at its pin into a south and a north net
# The clk pin lies under the gap east of u_sec. Registers south of the top of
# the SRAM row get a buffer at the pin and the rest a buffer where the gap
# meets the north channel, so that neither tree needs a wire across an SRAM,
# where the global router has no capacity. Such wires made the router's
# overflow rounds move tree nets onto met1 and met2 (runs/top_route.rst).
# The buffers are buf_16, which the tree builder takes as the drivers of two
# clock nets of its own and does not count as tree buffers.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron }]
set row_top 0
foreach inst [$block getInsts] {
    if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
        set row_top [expr { max($row_top, [[$inst getBBox] yMax]) }]
    }
}
set south {}
set north {}
foreach iterm [$clock_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { $y < $row_top } { lappend south $name } else { lappend north $name }
}
set south_root [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$clock_net getName] -load_pins $south \
    -location [list $pin_x 8.0] -buffer_name clk_south -net_name clk_south_net]
set north_root [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$clock_net getName] -load_pins $north \
    -location [list $pin_x [expr { $row_top / $micron + 8.0 }]] -buffer_name clk_north -net_name clk_north_net]
foreach root [list $south_root $north_root] {
    [[[sta::sta_to_db_inst $root] findITerm X] getNet] setSigType CLOCK
}
puts [format "top_cts: clock split at x %.1f um, %d loads south and %d north of the SRAM row" $pin_x [llength $south] [llength $north]]
