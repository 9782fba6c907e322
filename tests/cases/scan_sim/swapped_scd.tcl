# Swapped scan data inputs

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

# Walk chain 1 from scan_in to its flop 200
set block [ord::get_db_block]
set flop [scan_successor [[$block findBTerm {scan_in[1]}] getNet] 4]
set chain {}
while {$flop ne "NULL" && [llength $chain] < 200} {
    lappend chain $flop
    set flop [scan_successor [[$flop findITerm Q] getNet] 4]
}
if {[llength $chain] < 200} {
    error "chain 1 has only [llength $chain] flops from scan_in"
}

# Swap the SCD nets of flops 100 and 200
# Flops 100 to 199 then form a loop of their own and the chain is 100 flops shorter.
set first [[lindex $chain 99] findITerm SCD]
set second [[lindex $chain 199] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Case: swapped SCD of [[lindex $chain 99] getName] and [[lindex $chain 199] getName]"
