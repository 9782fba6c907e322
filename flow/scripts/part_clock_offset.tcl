# Partition clock arrival behind its clock pin

# Load one corner only
set corner $::env(OFFSET_CORNER)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
    slow { set library sky130_fd_sc_hd__ss_100C_1v60; set rules max }
    fast { set library sky130_fd_sc_hd__ff_n40C_1v95; set rules min }
    default { error "part_clock_offset: unknown corner $corner" }
}
read_liberty $lib_dir/$library.lib
read_db $::env(OFFSET_ODB)

# Extract as sign-off does
# OpenRCX with the kit's rules and resistance per cut, as in the ECO stage.
# The timer takes the extraction only from a SPEF file.
# The top's ECO stage times the partition on its abstract, whose view was
# written from the flow's own extraction and with an ideal clock edge at the
# pin, and so places the registers about 0.19 ns early at ss.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef [file rootname $::env(OFFSET_FILE)].spef
write_spef $spef
read_spef $spef
file delete $spef
puts "part_clock_offset: extracted with the $rules rules"

# Clock the registers as the SDC does
create_clock -name core -period 12.218 [get_ports clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# Measure the mean arrival midway between early and late for each pin slew
# Flat timing counts the partition registers the same way.
set registers [all_registers -rise_clock core -edge_triggered -clock_pins]
if {[llength $registers] == 0} { error "part_clock_offset: no register clocked by core" }
set table {}
foreach slew {0.025 0.05 0.1 0.15 0.2 0.3 0.4 0.6} {
    set_input_transition $slew [get_ports clk]
    set sum 0.0
    foreach pin $registers {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "part_clock_offset: no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $registers]}]
    lappend table $slew [format %.4f $mean]
    puts [format "part_clock_offset: %s, pin slew %.3f ns, mean register arrival %.4f ns" $corner $slew $mean]
}

# Write the table for the top's ECO stage
file mkdir [file dirname $::env(OFFSET_FILE)]
set stream [open $::env(OFFSET_FILE) w]
puts $stream "# Mean clock arrival of the partition registers behind the clock pin, $corner, [llength $registers] registers"
puts $stream "# pin slew ns, arrival ns"
foreach {slew mean} $table { puts $stream "$slew $mean" }
close $stream
puts "part_clock_offset: wrote $::env(OFFSET_FILE)"
