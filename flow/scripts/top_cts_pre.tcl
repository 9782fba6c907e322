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
