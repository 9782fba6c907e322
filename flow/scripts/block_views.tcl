# Block hand-off views

set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_WRITE)
set out $::env(VIEWS_DIR)
set spef $::env(VIEWS_SPEF)

source [file join [file dirname [info script]] kit_extraction.tcl]

set title [dict get {corr_part "Correlator partition" corr_top "Correlator top level"} $design]

proc progress {message} {
    puts "block_views $::design $::mode $::corner: $message"
    flush stdout
}

# Pick the corner
switch -- $corner {
    ss { lassign {ss_100C_1v60 max slow} library rules sdc_corner }
    tt { lassign {tt_025C_1v80 nom typical} library rules sdc_corner }
    ff { lassign {ff_n40C_1v95 min fast} library rules sdc_corner }
    default { error "block_views: unknown corner '$corner'" }
}
foreach view $views {
    if {$view ni {liberty lef netlist sdc}} { error "block_views: unknown view '$view'" }
}

# Load one corner only
# With several corners loaded, the timing model of the fast corner gets the
# slow corner's delays.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach file $::env(VIEWS_LIBS) {
    read_liberty $file
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "block_views: $::env(VIEWS_ODB) holds [$block getName], not $design" }
file mkdir $out
progress "read [llength [$block getInsts]] instances from $::env(VIEWS_ODB)"

# Write the abstract before extraction, which drops the router's patches
if {"lef" in $views} {
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    progress "wrote [file tail $lef]"

    # State the antenna areas of the pins
    # The abstract LEF has none, so the next level's repair and checks would
    # see its wires end on a pin with no gate behind it.
    source [file join [file dirname [info script]] pin_antenna.tcl]
    set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    lassign [annotate_pin_antennas $lef [list $cell_lef {*}$::env(VIEWS_LEFS)]] annotated pins stated dropped
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set stream [open $lef w]
    puts $stream "# $title, abstract"
    puts -nonewline $stream $text
    close $stream
    progress "antenna areas on $annotated of $pins signal pins, diffusion stated on $stated and left out on $dropped"
}

# Write the netlist
# Masters without a signal pin (fill, taps, decaps) are left out. The antenna
# diodes stay, because the SPEF names their pins.
if {"netlist" in $views} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {!$signal} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    progress "wrote [file tail $out/$design.v] without [llength $physical] physical-only masters"
}

# Extract as sign-off does
if {[info exists ::env(VIEWS_EXTRACT)] && $::env(VIEWS_EXTRACT)} {
    kit_extraction $rules $spef
    progress "extracted [file tail $spef] with the $rules rules"
}

# Count the drivers of loaded nets that the SPEF leaves unannotated
# The timer also lists outputs that drive nothing (clock tree dummy loads,
# unused Q_N), which have no wire to extract.
proc unannotated_loads {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set found {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend found $name
            continue
        }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend found $name
                break
            }
        }
        $pins finish
    }
    return $found
}

if {![file exists $spef]} { error "block_views: no parasitics in $spef" }
read_parasitics $spef
set unannotated [unannotated_loads]
if {[llength $unannotated]} {
    error "block_views: [file tail $spef] leaves [llength $unannotated] loaded nets unannotated, such as [lindex $unannotated 0]"
}
progress "read [file tail $spef], every loaded net annotated"

# Read the constraints as sign-off does
# The SDC picks the SRAM derate from CORR_CORNER and holds scan_en by case
# analysis once CORR_SCAN_FREE is unset.
unset -nocomplain ::env(CORR_SCAN_FREE) ::env(SIGNOFF_CORNER)
set ::env(CORR_CORNER) $sdc_corner
set ::clock_tree_built 1

# Leave the clock port without a driving cell in the timing model
# write_timing_model would count that cell's delay into every arc. The
# partition's SDC leaves it out under ::writing_abstract, and the top's SDC
# drives every input, so its clock port is taken out of the list here.
if {"liberty" in $views} {
    set ::writing_abstract 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
        }
        set ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in $clock_ports} continue
            set port
        }]
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Take back the corner name, which the top's SDC sets for its SRAM derate
set corner $::env(VIEWS_CORNER)

# Read the parasitics again, because the SDC's loads reach the nets only then
read_parasitics $spef
progress [format "read %s, setup %.3f ns, hold %.3f ns" [file tail $::env(VIEWS_SDC)] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the constraints as read
if {"sdc" in $views} {
    write_sdc -no_timestamp $out/${design}_${mode}_$corner.sdc
    progress "wrote [file tail $out/${design}_${mode}_$corner.sdc]"
}

# Write the timing model
# The model would otherwise count the source latency into every arc.
# The SDC holds scan_en at 0, which would leave its pin without arcs, so the
# model is written with scan_en free: it then carries scan_en's setup and hold
# to the SCE pins for the integrator's shift mode, and no other arc changes.
if {"liberty" in $views} {
    unset_case_analysis [get_ports scan_en]
    set_clock_latency -source 0 [all_clocks]
    set liberty $out/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $liberty
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set stream [open $liberty w]
    puts $stream "/* $title, timing model at $library */"
    puts -nonewline $stream $text
    close $stream
    progress "wrote [file tail $liberty]"
}
