# Partition Liberty at tt without the partition cell

set case_view corr_part/corr_part_tt.lib
set case_expect "corr_part_tt.lib: no cell corr_part"

# Rename the cell, as if the view held another block
proc edit_view {lines} {
    set count 0
    set edited [lmap line $lines {
        if {[regsub {^(\s*cell \(")corr_part("\) \{)$} $line {\1corr_part_spare\2} line]} { incr count }
        set line
    }]
    if {$count != 1} { error "the view has $count cells named corr_part, not one" }
    return $edited
}
