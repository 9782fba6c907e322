# Feedthrough input budget of 6.0 ns

set case_corner ss
set case_mode func
set case_expect {^FAIL difference: ss func snap_in_\S+ setup: }

# Take 0.2 ns off the -max input delay of the feedthrough, as if its budget were 6.0 ns and not 6.2 ns
proc edit_handoff {lines} {
    set edited {}
    set count 0
    foreach line $lines {
        if {[regexp {^(set_input_delay -clock core -max )([0-9.]+)( \[get_ports \{snap_in_valid .*)$} $line -> head value tail]} {
            set line $head[format %.4f [expr {$value - 0.2}]]$tail
            incr count
        }
        lappend edited $line
    }
    if {$count != 1} { error "the hand-off has $count -max input delays of the feedthrough, not one" }
    return $edited
}
