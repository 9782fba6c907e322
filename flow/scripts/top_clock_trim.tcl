# Top clock trim

# Load one corner only
# With several corners loaded the timer gives a pin's arrival as the earliest
# and latest of all corners, so each corner is timed in a session of its own.
set corner $::env(TRIM_CORNER)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
    slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
    fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
    default { error "top_clock_trim: unknown corner $corner" }
}
read_liberty $lib_dir/$library.lib
foreach library $::env(TRIM_MACRO_LIBS) { read_liberty $library }
read_liberty $::env(TRIM_PART_DIR)/corr_part_$corner.lib
read_db $::env(TRIM_ODB)

# Time the routed nets from the extraction and new nets from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::env(CORR_CORNER) $corner
set ::clock_tree_built 1
source $::env(TRIM_SDC)
read_spef $::env(TRIM_SPEF_DIR)/$corner.spef

# Read the partition's register arrival behind its clock pin
proc read_offsets {file} {
    set table {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
            error "top_clock_trim: unparsed line in $file: $line"
        }
        lappend table {*}$line
    }
    close $stream
    if {[llength $table] < 4} { error "top_clock_trim: no table in $file" }
    return $table
}
set offsets [read_offsets $::env(TRIM_PART_DIR)/clock_offset_$corner.txt]

# Interpolate the table at a pin slew, holding its ends
proc offset_at {table slew} {
    lassign $table low_slew low_value
    if {$slew <= $low_slew} { return $low_value }
    foreach {high_slew high_value} [lrange $table 2 end] {
        if {$slew <= $high_slew} {
            return [expr {$low_value + ($high_value - $low_value) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
        set low_slew $high_slew
        set low_value $high_value
    }
    return $low_value
}

# Measure each partition's register mean against the top registers' mean
# The means are taken midway between early and late, as in flat timing, and
# the SRAM clock pins are left out.
proc arrival_offsets {offsets} {
    set top {}
    set result {}
    foreach pin [all_registers -rise_clock core -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $cell]} continue
        set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {$cell eq "corr_part"} {
            set slew [get_property $pin slew_max_rise]
            dict set result [get_full_name [get_cells -of_objects $pin]] [expr {$middle + [offset_at $offsets $slew]}]
        } else {
            lappend top $middle
        }
    }
    if {[llength $top] == 0 || [dict size $result] != 4} {
        error "top_clock_trim: [llength $top] top registers and [dict size $result] partitions found"
    }
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    dict for {instance arrival} $result {
        dict set result $instance [format %.4f [expr {$arrival - $mean}]]
    }
    return $result
}

# Try each cell ahead of the register tree roots
# The partitions hang on the north tree's macro net above these roots, so a
# cell here moves the top's registers alone.
source [file join [file dirname [info script]] top_tree_roots.tcl]
set roots [register_tree_roots]
set results [list none [arrival_offsets $offsets]]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set buffers {}
foreach root_driver $roots {
    lassign [[$root_driver findITerm A] getAvgXY] found x y
    lappend buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [$root_driver getName]/A] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clktrim -net_name clktrim_net]
}
foreach cell $::env(TRIM_CELLS) {
    if {$cell eq "none"} continue
    foreach buffer $buffers { replace_cell $buffer sky130_fd_sc_hd__$cell }
    lappend results $cell [arrival_offsets $offsets]
}

# Write the offsets of every choice
set stream [open $::env(TRIM_FILE) w]
puts $stream "# Partition register mean minus top register mean, ns, $corner, for each cell ahead of [llength $roots] roots"
foreach {cell result} $results {
    puts $stream "$cell $result"
    puts "top_clock_trim: $corner $cell $result"
}
close $stream
