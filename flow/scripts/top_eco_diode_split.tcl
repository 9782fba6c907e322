# Top ECO: nets with slow antenna diodes

# Split nets whose slew is over the limit at an antenna diode
# In run r16 the flow's antenna repair left 33 diodes on u_part1's
# tbl_bds_rdata[11] (net5821), whose route then measured 6.2 kOhm and 0.427 pF
# in the extraction, and the diodes saw 2.76 ns at ss against 1.5 ns.
# repair_design, which buffers from estimated wires, inserted nothing there.
# Taking the diodes off such a net crashed the stage's antenna repair (a
# segmentation fault in its diode placement), so the net is split instead:
# the half of its loads farther from the driver, diodes and all, move behind
# a buf_16 at the nearest of them, and the stage routes both nets again. The
# first pass splits from the source database's extraction, the second from
# its own, because the first pass's diodes and reroutes can slow a net (36
# diode pins at up to 1.948 ns at ss in sign-off's check of run r18's first
# ECO with one pass of splits).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set slow_scenes [list [sta::find_scene slow]]
set slow_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set net [[$inst findITerm DIODE] getNet]
    if {$net eq "NULL" || [dict exists $slow_nets [$net getName]]} continue
    # A buffer on a clock net would clock half of its sinks later
    if {[$net getSigType] eq "CLOCK"} continue
    set vertex [lindex [[get_pins [$inst getName]/DIODE] vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $slow_scenes max 0 4], \
        [$vertex slew_scenes_string fall $slow_scenes max 0 4])}]
    if {$slew > 1.5} { dict set slow_nets [$net getName] [list $net $slew] }
}
dict for {name entry} $slow_nets {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        puts [format "top_eco: %s at %.3f ns at ss has no driver and loads to split" $name $slew]
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    set keyed [lmap load $loads {
        lassign [$load getAvgXY] found lx ly
        list $load [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly
    }]
    set sorted [lsort -integer -index 1 $keyed]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    lassign [lindex $far 0] nearest distance bx by
    set pins [lmap entry $far { set load [lindex $entry 0]; format "%s/%s" [[$load getInst] getName] [[$load getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins \
        -location [list [expr {$bx / $micron}] [expr {$by / $micron}]] -buffer_name slewsplit_eco -net_name slewsplit_eco_net]
    puts [format "top_eco: %s at %.3f ns at ss split, %d of its %d loads behind %s, %.0f um from the driver" \
        $name $slew [llength $far] [llength $loads] [get_full_name $buffer] [expr {$distance / $micron}]]
}
