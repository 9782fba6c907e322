# Open scan data input

# Return the flop whose SCD a net reaches, directly or through buffers
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return NULL }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set flop [scan_successor $output [expr {$depth - 1}]]
        if {$flop ne "NULL"} { return $flop }
    }
    return NULL
}

# Walk chain 2 from scan_in to its flop 500
set block [ord::get_db_block]
set flop [scan_successor [[$block findBTerm {scan_in[2]}] getNet] 4]
set chain {}
while {$flop ne "NULL" && [llength $chain] < 500} {
    lappend chain $flop
    set flop [scan_successor [[$flop findITerm Q] getNet] 4]
}
if {[llength $chain] < 500} {
    error "chain 2 has only [llength $chain] flops from scan_in"
}

# Disconnect the SCD of flop 500, so that the chain is cut there
set flop [lindex $chain end]
[$flop findITerm SCD] disconnect
puts "Case: disconnected SCD of [$flop getName]"
