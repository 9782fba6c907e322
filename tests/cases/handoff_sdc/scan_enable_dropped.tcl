# scan_en left out of the shift hand-off

set case_corner ss
set case_mode shift
set case_expect {^FAIL difference: ss shift (scan_en|all endpoints) (setup|hold): }

# Drop scan_en from the scan input delays, as if the hand-off had lost its budget
proc edit_handoff {lines} {
    set edited {}
    set count 0
    foreach line $lines {
        if {[regexp {^set_input_delay .* \[get_ports \{scan_en scan_in\[\*\]\}\]$} $line]} {
            set line [string map {"scan_en scan_in" "scan_in"} $line]
            incr count
        }
        lappend edited $line
    }
    if {$count != 2} { error "the hand-off has $count input delays of scan_en, not two" }
    return $edited
}
