# Dont-use cell

# Swap the first buffer for the probe cell that the platform bars
set block [ord::get_db_block]
set probe [[ord::get_db] findMaster sky130_fd_sc_hd__probe_p_8]
set swapped ""
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster $probe
        set swapped [$inst getName]
        puts "Case: $swapped is now sky130_fd_sc_hd__probe_p_8"
        break
    }
}
if {$swapped eq ""} {
    error "Case: no buffer to swap"
}
