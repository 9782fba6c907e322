# Partition abstract

# Load one corner only, so that the timing model holds that corner's delays
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $::env(ABSTRACT_CORNER) {
    slow { read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
    fast { read_liberty $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { error "part_abstract: unknown corner $::env(ABSTRACT_CORNER)" }
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)

# Take wires from SPEF once routed, else from the placement
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# Write the views
# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name corr_part_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_DIR)/corr_part_$::env(ABSTRACT_CORNER).lib
puts "part_abstract: wrote corr_part_$::env(ABSTRACT_CORNER).lib"
if {$::env(ABSTRACT_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/corr_part.lef
    write_verilog $::env(ABSTRACT_DIR)/corr_part.v
    puts "part_abstract: wrote corr_part.lef and corr_part.v"
}
