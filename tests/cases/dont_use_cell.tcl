# Dont-use cell

# Swap one buffer for the probe cell that the platform bars
set block [ord::get_db_block]
set probe [[ord::get_db] findMaster sky130_fd_sc_hd__probe_p_8]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_8"} {
        $inst swapMaster $probe
        puts "Case: [$inst getName] is now sky130_fd_sc_hd__probe_p_8"
        break
    }
}
