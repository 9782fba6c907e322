# Register tree roots

# Find the roots of the register trees
# These are the driver of the builder's register net of the north tree and the
# south tree's root buffer. The partitions hang on the north tree's macro net
# above them.
proc register_tree_roots {} {
    set block [ord::get_db_block]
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
    if {[llength $roots] != 2} {
        error "register_tree_roots: [llength $roots] register tree roots found, 2 expected"
    }
    return $roots
}
