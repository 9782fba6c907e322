# Partition Liberty at ff without one hold arc

set case_view corr_part/corr_part_ff.lib
set case_expect "corr_part_ff.lib: arcs differ from corr_part_ss.lib, 1 missing"

# Drop the hold_rising timing group of tbl_gps_rdata[0]
proc edit_view {lines} {
    set edited {}
    set in_pin 0
    set group {}
    set depth 0
    set removed 0
    foreach line $lines {
        if {[string match {*pin("tbl_gps_rdata\[0\]") \{*} $line]} { set in_pin 1 }
        if {$in_pin && !$depth && [string trim $line] eq "timing() \{"} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {!$depth} {
                if {[lsearch -glob $group {*timing_type : hold_rising;*}] >= 0} {
                    incr removed
                    set in_pin 0
                } else {
                    lappend edited {*}$group
                }
            }
            continue
        }
        lappend edited $line
    }
    if {$removed != 1} { error "removed $removed hold arcs of tbl_gps_rdata\[0\], not one" }
    return $edited
}
