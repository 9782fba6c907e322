# SRAM address and mask pin report of one corner

set corner $::env(REPORT_CORNER)
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# Read the transition limit of each SRAM bus from its Liberty
set limits [dict create]
foreach lib $::env(REPORT_LIBS) {
    if {![string match *sram* [file tail $lib]]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set cell ""
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell
    foreach {match bus limit} [regexp -all -inline {bus\((\w+)\)\s*\{[^\}]*?max_transition\s*:\s*([0-9.]+)} $text] {
        dict set limits $cell $bus $limit
    }
}

# Report the transition at every pin against its limit
set pins [get_pins -hierarchical -filter {direction == input} */u_sram/addr*]
set pins [concat $pins [get_pins -hierarchical -filter {direction == input} */u_sram/wmask*]]
if {![llength $pins]} {
    error "top_sram_pin_report: no SRAM address or mask pin found"
}
set worst 0.0
set over 0
puts [format "%-34s %9s %9s" pin slew_ns limit_ns]
set named {}
foreach pin $pins {
    lappend named [list [get_full_name $pin] $pin]
}
foreach entry [lsort -dictionary -index 0 $named] {
    lassign $entry name pin
    set slew [get_property $pin slew_max]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set bus [regsub {\[.*} [get_property $pin lib_pin_name] {}]
    if {![dict exists $limits $cell $bus]} {
        error "top_sram_pin_report: no transition limit read for $name ($cell $bus)"
    }
    set limit [dict get $limits $cell $bus]
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > $limit} {
        incr over
    }
    puts [format "%-34s %9.4f %9.3f" $name $slew $limit]
}
puts [format "top_sram_pins: %s, %d pins, worst transition %.4f ns, %d over the limit" $corner [llength $pins] $worst $over]

# Report the worst setup and hold at these pins
foreach delay {max min} {
    set path [find_timing_paths -to $pins -path_delay $delay]
    puts [format "top_sram_pins: %s, worst %s slack at the pins %.3f ns" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack]]
}
report_checks -to $pins -path_delay max -digits 3 -fields {slew cap}
report_checks -to $pins -path_delay min -digits 3 -fields {slew cap}

# Fail on any pin over its limit
if {$over > 0} {
    puts [format "FAIL top_sram_pins: %s, %d pins over the limit" $corner $over]
    exit 1
}
