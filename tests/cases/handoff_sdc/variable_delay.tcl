# Feedthrough delay held in a Tcl variable

set case_corner ss
set case_mode func
set case_expect {^FAIL hand-off SDC: }

# Move the -max input delay of the feedthrough into a variable, which leaves the timing as it was
proc edit_handoff {lines} {
    set edited {}
    set count 0
    foreach line $lines {
        if {[regexp {^(set_input_delay -clock core -max )([0-9.]+)( \[get_ports \{snap_in_valid .*)$} $line -> head value tail]} {
            lappend edited "set feedthrough_max $value"
            set line "$head\$feedthrough_max$tail"
            incr count
        }
        lappend edited $line
    }
    if {$count != 1} { error "the hand-off has $count -max input delays of the feedthrough, not one" }
    return $edited
}
