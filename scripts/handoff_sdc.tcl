# Generator of the hand-off SDC files of corr_part

set started [clock seconds]
set root [file dirname [file dirname [file normalize [info script]]]]

proc progress {message} {
    puts [format "handoff_sdc %4d s: %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc stop {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

# Source this file again under catch, so that a Tcl error still ends in a FAIL line
if {![info exists ::handoff_body]} {
    set ::handoff_body 1
    if {[catch {uplevel #0 [list source [info script]]} message]} {
        stop "script error: $message"
    }
    return
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Name a file from the repository root where it lies inside it
proc shown {path} {
    if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
    return $path
}

# Pick the corner
set corner [setting HANDOFF_SDC_CORNER]
switch -- $corner {
    ss { lassign {ss_100C_1v60 max} corner_name rules }
    tt { lassign {tt_025C_1v80 nom} corner_name rules }
    ff { lassign {ff_n40C_1v95 min} corner_name rules }
    default { stop "HANDOFF_SDC_CORNER must be ss, tt or ff, not '$corner'" }
}

# Check the database
set odb [setting HANDOFF_SDC_ODB [file join $root build corr_part results sky130hd corr_part eco 6_final.odb]]
if {![file readable $odb] || [file size $odb] == 0} { stop "missing database: $odb" }
progress "database $odb"

# Extract the parasitics of this corner
# The kit's rules for the corner are used with the kit's resistance per cut,
# which the technology LEF leaves out, the same as the partition's ECO stage.
# Extraction drops the router's patches, so no database is written.
set extract [setting HANDOFF_SDC_EXTRACT]
if {$extract ne ""} {
    set rules_file [file join [setting PDK_ROOT /opt/pdk] sky130A libs.tech openlane rules.openrcx.sky130A.$rules.calibre]
    if {![file readable $rules_file]} { stop "missing extraction rules: $rules_file" }
    read_db $odb
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    progress "extracting $corner_name with [file tail $rules_file]"
    extract_parasitics -ext_model_file $rules_file
    file mkdir [file dirname $extract]
    write_spef $extract.part
    file rename -force $extract.part $extract
    progress "wrote $extract"
    exit 0
}

# Check the other inputs
set mode [setting HANDOFF_SDC_MODE]
if {$mode ni {func shift}} { stop "HANDOFF_SDC_MODE must be func or shift, not '$mode'" }
set project_sdc [file join $root constraints corr_part_$mode.sdc]
set cell_lib [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
set spef [setting HANDOFF_SDC_SPEF]
set out [setting HANDOFF_SDC_OUT [file join $root build handoff_sdc corr_part_${mode}_$corner.sdc]]
set inputs [list "cell Liberty" $cell_lib "project SDC" $project_sdc]
if {$spef eq ""} { stop "HANDOFF_SDC_SPEF names no SPEF file and does not ask for the placement estimate" }
if {$spef ne "placement"} { lappend inputs SPEF $spef }
foreach {label file} $inputs {
    if {![file readable $file] || [file size $file] == 0} { stop "missing $label: $file" }
    progress [format "%-12s %s" $label $file]
}

# Read the design
read_liberty $cell_lib
read_db $odb
progress "read [llength [get_cells *]] cells"

# Read the parasitics
# The file's own divider is taken, because sign-off writes '|' for this
# database, whose flat names hold '/'. Every name that the database lacks is
# counted, because a dropped node loses its capacitance without any other
# message.
proc read_parasitics {} {
    if {$::spef eq "placement"} {
        source [file join [setting FLOW_HOME /opt/orfs/flow] platforms sky130hd setRC.tcl]
        estimate_parasitics -placement
        return
    }
    set stream [open $::spef]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    set log [file rootname $::out].spef.log
    sta::log_begin $log
    sta::set_path_divider $divider
    set status [catch {read_spef $::spef} message]
    sta::set_path_divider /
    sta::log_end
    if {$status} { stop "SPEF does not read: $message" }
    set stream [open $log]
    set unknown [regexp -all -line {not found} [read $stream]]
    close $stream
    if {$unknown} { stop "SPEF names $unknown objects that the database lacks ($log)" }
}
read_parasitics
set parasitics [expr {$spef eq "placement" ? "parasitics estimated from placement, not extracted" : "parasitics [shown $spef]"}]
progress "read $parasitics"

# Read the project's SDC as sign-off reads it
# The tree is built, and neither the flow's scan setting nor the abstract
# script's setting applies. The parasitics are read again after it, because
# the port loads that it sets are timed wrongly until then.
set ::clock_tree_built 1
unset -nocomplain ::env(CORR_SCAN_FREE) ::writing_abstract
set here [pwd]
cd $root
read_sdc $project_sdc
cd $here
read_parasitics
progress "read [shown $project_sdc]"

# Measure the clock arrival at the registers, early and late
set falling [llength [all_registers -fall_clock core -clock_pins]]
if {$falling} { stop "$falling registers on the falling edge of core, which the mean does not count" }
set pins [all_registers -rise_clock core -clock_pins]
if {![llength $pins]} { stop "no register is clocked by core" }
set early 0.0
set late 0.0
foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    set early [expr {$early + $low}]
    set late [expr {$late + $high}]
}
set registers [llength $pins]
set early [expr {$early / $registers}]
set late [expr {$late / $registers}]
set mean [expr {($early + $late) / 2}]
progress [format "%d registers of core, mean arrival %.4f ns (early %.4f, late %.4f), sign-off's mean_clock_arrival %.4f ns" \
    $registers $mean $early $late [mean_clock_arrival core]]

# SDC commands that a hand-off file may hold
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_transition set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check set_data_check
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}

# Judge the conditions of the project's SDC as sign-off's session has them
set judge [interp create -safe]
$judge eval { set ::clock_tree_built 1 }

# Turn the lines of the project's SDC into items of the hand-off
# Items are {line TEXT} and {delay GROUP SIDE BUDGET TEXT}. A port delay against
# the reference becomes a delay against the clock with the measured arrival
# added, an object query held in a variable is written out in place, and of a
# condition on the flow's settings only the branch that sign-off takes is
# kept. Comments from the first line that names one of the condition's
# settings explain the condition and are left out with it.
proc translate {text} {
    upvar #0 queries queries references references
    set items {}
    set comments {}
    set command ""
    foreach line [split $text \n] {
        if {$command ne ""} {
            append command \n $line
        } else {
            set line [string trim $line]
            if {$line eq ""} {
                lappend items {*}$comments {line ""}
                set comments {}
                continue
            }
            if {[string match #* $line]} {
                lappend comments [list line $line]
                continue
            }
            set command $line
        }
        if {![info complete $command]} continue
        set body [string trim $command]
        set command ""

        # Drop the sign-off helper, which only defines the reference procedures
        if {[regexp {^source\s+(\S+)$} $body -> file]} {
            if {$file ne "/opt/signoff/sdc.tcl"} { error "the SDC sources $file, which the hand-off cannot hold" }
            lappend items {*}$comments
            set comments {}
            continue
        }

        # Write the measured arrival where the reference is taken
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $body -> name clock]} {
            if {$clock ne "core"} { error "a reference on clock $clock, and only core is measured" }
            dict set references $name $clock
            lappend items {*}$comments {*}[lmap text [reference_comment] { list line $text }]
            set comments {}
            continue
        }

        # Keep an object query held in a variable for the commands that use it
        if {[regexp {^set\s+(\w+)\s+(\[(\w+)\s.*\])$} $body -> name query kind]} {
            if {$kind ni $::sdc_queries} { error "a variable that holds no object query: $body" }
            dict set queries $name $query
            lappend items {*}$comments
            set comments {}
            continue
        }

        # Keep the branch of a condition that sign-off takes
        if {[string match "if *" $body]} {
            if {![string is list $body] || [llength $body] ni {3 5} || ([llength $body] == 5 && [lindex $body 3] ne "else")} {
                error "an if command that is not 'if {condition} {body} else {body}': $body"
            }
            lassign $body keyword condition taken word other
            set names [lmap {match name} [regexp -all -inline {::(?:env\()?(\w+)} $condition] { set name }]
            foreach comment $comments {
                set named 0
                foreach name $names {
                    if {[string first $name [lindex $comment 1]] >= 0} { set named 1 }
                }
                if {$named} break
                lappend items $comment
            }
            set comments {}
            if {![$::judge eval [list expr $condition]]} { set taken $other }
            lappend items {*}[translate [string trim $taken]]
            continue
        }

        lappend items {*}$comments
        set comments {}
        set word [lindex [regexp -all -inline {\S+} $body] 0]
        if {$word ni $::sdc_commands} { error "'$word' is not a plain SDC command: $body" }

        # Write a delay against the reference as a delay against the clock
        set clock ""
        dict for {name reference} $references {
            if {[string first "\{*\}\$$name" $body] >= 0} {
                set body [string map [list "\{*\}\$$name" "-clock $reference"] $body]
                set clock $reference
            }
        }
        dict for {name query} $queries {
            regsub -all "\\\$$name\\y" $body [string map {\\ \\\\ & \\&} $query] body
        }
        if {[string first \$ $body] >= 0} { error "a variable is left in: $body" }
        if {$clock eq ""} {
            lappend items [list line $body]
            continue
        }
        if {$word ni {set_input_delay set_output_delay}} {
            error "only input and output delays can count from the mean arrival: $body"
        }
        if {[llength [regexp -all -inline {\s-(?:max|min)\s} $body]] != 1
            || ![regexp -indices {\s-(max|min)\s+([-+]?[0-9]*\.?[0-9]+)\s} $body -> side value]} {
            error "a delay against the mean arrival needs exactly one of -max and -min with a number: $body"
        }
        set side [string range $body {*}$side]
        set budget [string range $body {*}$value]
        set head [string range $body 0 [expr {[lindex $value 0] - 1}]]
        set tail [string range $body [expr {[lindex $value 1] + 1}] end]
        set offset [expr {$side eq "max" ? $::late : $::early}]
        if {$word eq "set_output_delay"} { set offset [expr {-$offset}] }
        lappend items [list delay [list $word $tail] $side $budget $head[format %.4f [expr {$budget + $offset}]]$tail]
    }
    if {$command ne ""} { error "the SDC ends inside a command: $command" }
    lappend items {*}$comments
    return $items
}

# Give the measured arrival once, where the reference is taken
proc reference_comment {} {
    list \
        [format "# Mean clock arrival of core at %s: %.4f ns (early %.4f ns, late %.4f ns, %d registers)" \
            $::corner_name $::mean $::early $::late $::registers] \
        "# Each -max delay below is its budget plus the late figure, and each -min" \
        "# delay its budget plus the early figure. Output delays subtract them. This" \
        "# gives the slack of a delay against a register at the mean, whose clock" \
        "# path the timer takes late for -max and early for -min."
}

# Translate the project's SDC
set stream [open $project_sdc]
set lines [split [string trimright [read $stream]] \n]
close $stream
set title [lindex $lines 0]
if {![string match "# *" $title]} { stop "[shown $project_sdc] has no title line" }
set queries {}
set references {}
set body [translate [join [lrange $lines 1 end] \n]]
if {![dict size $references]} { stop "[shown $project_sdc] counts no delay from the mean arrival" }

# Write the hand-off file
# Each run of delays on the same ports is labelled with its budgets, and runs
# of blank lines are merged, so that a dropped condition leaves one.
file mkdir [file dirname $out]
set stream [open $out.part w]
puts $stream "$title, hand-off SDC at $corner_name"
puts $stream "# Generated by scripts/handoff_sdc.tcl from [shown $odb] with $parasitics"
set blank 0
set group ""
for {set index 0} {$index < [llength $body]} {incr index} {
    set item [lindex $body $index]
    if {[lindex $item 0] eq "line"} {
        set group ""
        set text [lindex $item 1]
        if {$text eq "" && $blank} continue
        set blank [expr {$text eq ""}]
        puts $stream $text
        continue
    }
    set blank 0
    lassign $item kind key side budget text
    if {$key ne $group} {
        set group $key
        set budgets {}
        foreach other [lrange $body $index end] {
            if {[lindex $other 0] ne "delay" || [lindex $other 1] ne $key} break
            lappend budgets "[lindex $other 2] [lindex $other 3] ns"
        }
        puts $stream "# Budget [join $budgets {, }]"
    }
    puts $stream $text
}
close $stream
file rename -force $out.part $out
progress "wrote $out"
exit 0
