# Top clock arrival report

# Mean clock latency of the top's registers at each corner
set register_times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners { dict lappend register_times $corner $time }
    }
}

# Insertion delay of the partition model at each corner, midway between its
# minimum and maximum clock tree paths
proc partition_insertion {lib_file} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set values {}
    foreach {match type value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;[^\}]*?values\("([0-9.]+)"\)} $text] {
        lappend values $value
    }
    if {![llength $values]} { error "top_clock_report: no clock tree path in $lib_file" }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e-9}]
}
set insertion [dict create slow [partition_insertion $::env(TOP_PART_SLOW_LIB)] fast [partition_insertion $::env(TOP_PART_FAST_LIB)]]

dict for {corner times} $register_times {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "top_clock: %s corner, %d top registers, latency %.3f to %.3f ns, mean %.3f ns" $corner [llength $times] \
        [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] [expr {$mean * 1e9}]]

    # Partition clock pins, with the model's insertion delay added
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "corr_part"} {
            set pin_names clk
        } elseif {[string match sky130_sram_* $master]} {
            set pin_names {clk0 clk1}
        } else {
            continue
        }
        foreach pin_name $pin_names {
            set pin [sta::find_pin [$inst getName]/$pin_name]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set time ""
            dict for {clock corners} $arrivals {
                if {[dict exists $corners $corner]} { set time [dict get $corners $corner] }
            }
            if {$time eq ""} {
                puts "top_clock: $corner corner, [$inst getName]/$pin_name has no clock"
                continue
            }
            if {$master eq "corr_part"} {
                set registers [expr {$time + [dict get $insertion $corner]}]
                puts [format "top_clock: %s corner, %s pin %.3f ns, its registers about %.3f ns, %+.3f ns from the top mean" \
                    $corner [$inst getName] [expr {$time * 1e9}] [expr {$registers * 1e9}] [expr {($registers - $mean) * 1e9}]]
            } else {
                puts [format "top_clock: %s corner, %s/%s %.3f ns, %+.3f ns from the top mean" \
                    $corner [$inst getName] $pin_name [expr {$time * 1e9}] [expr {($time - $mean) * 1e9}]]
            }
        }
    }
}
