# Partition abstract

# Load one corner only, so that the timing model holds that corner's delays
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(ABSTRACT_CORNER)
switch -- $corner {
    slow { read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
    typical { read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
    fast { read_liberty $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { error "part_abstract: unknown corner $corner" }
}
read_db $::env(ABSTRACT_ODB)

# Propagate the clock once the tree is built
# The SDC then counts the port budgets from the tree, as at sign-off. Before
# the tree the model would take the unbuffered clock nets as clock latency.
set has_tree [expr {[info exists ::env(ABSTRACT_CLOCK_TREE)] && $::env(ABSTRACT_CLOCK_TREE)}]
if {!$has_tree} {
    error "part_abstract: write the abstract from a database with a clock tree"
}
set ::clock_tree_built 1
set ::writing_abstract 1
read_sdc $::env(ABSTRACT_SDC)

# Leave scan_en free in the model
# The functional SDC holds it at 0, which would leave the model's scan_en pin
# without arcs, and the top's shift mode could then not time scan_en into the
# partition. Free, it gets setup and hold arcs from its tree to the SCE pins;
# no other arc of the model changes (tried on run r13's final partition).
unset_case_analysis [get_ports scan_en]

# Write the abstract LEF before extraction, which drops the router's patches
file mkdir $::env(ABSTRACT_DIR)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/corr_part.lef
    puts "part_abstract: wrote corr_part.lef"

    # State the antenna areas of the pins
    # The abstract LEF has none, so the top's repair and checks would see its
    # wires end on a pin with no gate behind it.
    source [file join [file dirname [info script]] pin_antenna.tcl]
    set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    lassign [annotate_pin_antennas $::env(ABSTRACT_DIR)/corr_part.lef [list $cell_lef]] annotated pins stated dropped
    puts "part_abstract: antenna areas on $annotated of $pins signal pins,\
        diffusion stated on $stated and left out on $dropped"
}

# Extract the routed block as sign-off and the hand-off views do, else take
# wires from the placement
if {[info exists ::env(ABSTRACT_EXTRACT)] && $::env(ABSTRACT_EXTRACT)} {
    source [file join [file dirname [info script]] kit_extraction.tcl]
    set rules [dict get {slow max typical nom fast min} $corner]
    set spef $::env(ABSTRACT_DIR)/corr_part_$corner.spef
    kit_extraction $rules $spef
    read_parasitics $spef
    puts "part_abstract: extracted [file tail $spef] with the $rules rules"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Write the views
# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name corr_part_$corner $::env(ABSTRACT_DIR)/corr_part_$corner.lib
puts "part_abstract: wrote corr_part_$corner.lib"
