# Port missing from the hand-off slack file

set case_corner ss
set case_mode func
set case_expect {^FAIL missing port: ss func tbl_sec_req is missing from the hand-off slack file$}

# Drop the row of tbl_sec_req and count one row less, so that only the port itself is missing
proc edit_report {kind lines} {
    if {$kind ne "handoff"} { return $lines }
    set edited {}
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "tbl_sec_req"} continue
        if {[lindex $fields 0] eq "end"} { set line "end\t[expr {[lindex $fields 1] - 1}]" }
        lappend edited $line
    }
    if {[llength $edited] != [llength $lines] - 1} { error "the hand-off slack file has no row of tbl_sec_req" }
    return $edited
}
