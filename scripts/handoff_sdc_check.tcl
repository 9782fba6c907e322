# Hand-off SDC against the project's SDC

set started [clock seconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc progress {message} {
    puts [format "handoff_check %4d s: %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc fail {kind message} {
    lappend ::failures "FAIL $kind: $message"
    puts "FAIL $kind: $message"
    flush stdout
}

# End with one verdict line, or with the case's verdict when a case is loaded
proc finish {summary} {
    if {[info exists ::case_file] && $::case_file ne ""} {
        set name [file tail $::case_file]
        set other [lmap line $::failures { if {[regexp -- $::case_expect $line]} continue; set line }]
        if {![llength $::failures]} {
            puts "HANDOFF SDC CASE FAIL: $name is not caught, $summary"
            exit 1
        }
        if {[llength $other]} {
            puts "HANDOFF SDC CASE FAIL: $name fails [llength $other] times otherwise than expected, first: [lindex $other 0]"
            exit 1
        }
        puts "HANDOFF SDC CASE PASS: $name is caught by [llength $::failures] failures as expected, $summary"
        exit 0
    }
    if {[llength $::failures]} {
        puts "HANDOFF SDC FAIL: [llength $::failures] failed checks, $summary"
        exit 1
    }
    puts "HANDOFF SDC PASS: $summary"
    exit 0
}

# Source this file again under catch, so that a Tcl error still ends in a FAIL line
if {![info exists ::check_body]} {
    set ::check_body 1
    if {[catch {uplevel #0 [list source [info script]]} message]} {
        fail script $message
        if {[info exists ::env(HANDOFF_SDC_SESSION)]} { exit 1 }
        finish "stopped by a script error"
    }
    return
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc shown {path} {
    if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
    return $path
}

proc ns {value} {
    if {![string is double -strict $value]} { return $value }
    return [string map {-0.0000 +0.0000} [format %+.4f $value]]
}

set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# Timing session: one corner, one mode, one SDC
# It writes the setup and hold slack of every port, and the worst slack of all
# endpoints, to the file that HANDOFF_SDC_SESSION names. A port that case
# analysis holds gets "held", because the timer gives it a slack of 0, and a
# supply port or a port that no path reaches gets "none". The last line
# counts the rows, so that a cut file is seen.
set session [setting HANDOFF_SDC_SESSION]
if {$session ne ""} {
    set corner [setting HANDOFF_SDC_CORNER]
    set kind [setting HANDOFF_SDC_KIND]
    set sdc [setting HANDOFF_SDC_FILE]
    set spef [setting HANDOFF_SDC_SPEF]
    read_liberty [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib \
        sky130_fd_sc_hd__[dict get $corner_names $corner].lib]
    read_db [setting HANDOFF_SDC_ODB]

    # Read the parasitics with the file's own divider, counting every name that the database lacks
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
        set log [file rootname $::session].spef.log
        sta::log_begin $log
        sta::set_path_divider $divider
        set status [catch {read_spef $::spef} message]
        sta::set_path_divider /
        sta::log_end
        if {$status} { error "the SPEF does not read: $message" }
        set stream [open $log]
        set unknown [regexp -all -line {not found} [read $stream]]
        close $stream
        if {$unknown} { error "the SPEF names $unknown objects that the database lacks ([shown $log])" }
    }
    read_parasitics
    progress "read [llength [get_cells *]] cells and their parasitics"

    # Read the project's SDC as sign-off reads it, or the hand-off file alone
    # The parasitics are read again after it, because the port loads that it
    # sets are timed wrongly until then.
    if {$kind eq "project"} {
        set ::clock_tree_built 1
        unset -nocomplain ::env(CORR_SCAN_FREE)
        set here [pwd]
        cd $root
        read_sdc $sdc
        cd $here
    } else {
        read_sdc $sdc
    }
    read_parasitics
    progress "read [shown $sdc]"

    # Write the slack of every port
    proc slack {object side} {
        if {[get_property $object direction] ni {input output bidirect}} { return none }
        if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} { return held }
        set value [get_property $object slack_$side]
        if {![string is double -strict $value] || abs($value) > 1e6} { return none }
        return $value
    }
    set stream [open $session.part w]
    set rows 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        puts $stream [join [list [get_full_name $port] [get_property $port direction] [slack $port max] [slack $port min]] \t]
        incr rows
    }
    set worst {}
    foreach side {max min} {
        set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        lappend worst [expr {abs($value) > 1e6 ? "none" : $value}]
    }
    puts $stream [join [list "all endpoints" - {*}$worst] \t]
    incr rows
    puts $stream "end\t$rows"
    close $stream
    file rename -force $session.part $session
    progress "wrote $rows rows"
    exit 0
}

# Check the inputs
set sdc_dir [setting HANDOFF_SDC_DIR [file join $root build handoff_sdc]]
set work [setting HANDOFF_SDC_CHECK_DIR [file join $sdc_dir check]]
set odb [setting HANDOFF_SDC_ODB [file join $root build corr_part results sky130hd corr_part eco 6_final.odb]]
set corners [setting HANDOFF_SDC_CHECK_CORNERS {ss tt ff}]
set modes [setting HANDOFF_SDC_MODES {func shift}]
set threads [setting HANDOFF_SDC_THREADS 4]
set session_limit [setting HANDOFF_SDC_SESSION_LIMIT 1800]

# Take a port as matched when its two slacks differ by at most 1 ps. The
# hand-off rounds each delay to 0.1 ps and counts from the mean of all
# registers, where the project's SDC counts from the register nearest to it.
set tolerance [setting HANDOFF_SDC_TOLERANCE 0.001]

# Load a failing case
# A case file sets case_corner and case_mode, the session that it spoils, and
# case_expect, a pattern that every FAIL line must match. It defines
# edit_handoff, which edits the lines of that hand-off file, or edit_report,
# which edits the lines of one session's slack file.
set case_file [setting HANDOFF_SDC_CASE]
if {$case_file ne ""} {
    set case_expect .
    if {![file readable $case_file]} {
        fail input "case $case_file is missing"
        finish "case not run"
    }
    source $case_file
    if {[info procs edit_handoff] eq "" && [info procs edit_report] eq ""} {
        fail input "case $case_file defines neither edit_handoff nor edit_report"
        finish "case not run"
    }
    set corners [list $case_corner]
    set modes [list $case_mode]
    set work [file join $work case_[file rootname [file tail $case_file]]]
    puts "Case: [shown $case_file], $case_mode mode at $case_corner"
    puts "Case expects every FAIL line to match: $case_expect"
}
file mkdir $work
progress "corners $corners, modes $modes, tolerance $tolerance ns, work in $work"

set inputs [list database $odb]
foreach corner $corners {
    if {![dict exists $corner_names $corner]} {
        fail input "corner '$corner' is none of ss, tt and ff"
        continue
    }
    set spef($corner) [setting HANDOFF_SDC_SPEF_[string toupper $corner]]
    if {$spef($corner) eq ""} {
        fail input "HANDOFF_SDC_SPEF_[string toupper $corner] names no SPEF file"
    } elseif {$spef($corner) ne "placement"} {
        lappend inputs "$corner SPEF" $spef($corner)
    }
    lappend inputs "$corner Liberty" [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib \
        sky130_fd_sc_hd__[dict get $corner_names $corner].lib]
    foreach mode $modes {
        set sdc(project,$mode,$corner) [file join $root constraints corr_part_$mode.sdc]
        set sdc(handoff,$mode,$corner) [file join $sdc_dir corr_part_${mode}_$corner.sdc]
        lappend inputs "$mode SDC" $sdc(project,$mode,$corner) "$mode $corner hand-off" $sdc(handoff,$mode,$corner)
    }
}
set missing 0
foreach {label file} [lsort -unique -stride 2 $inputs] {
    if {![file readable $file] || [file size $file] == 0} {
        fail input "missing $label: $file"
        incr missing
    } else {
        progress [format "%-16s %s" $label $file]
    }
}
if {$missing || [llength $failures]} { finish "inputs missing, nothing timed" }

# Edit the case's hand-off file into the work folder
if {[info procs edit_handoff] ne ""} {
    set original $sdc(handoff,$case_mode,$case_corner)
    set stream [open $original]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set edited [edit_handoff $lines]
    set changed [llength [lmap line $edited { if {$line in $lines} continue; set line }]]
    set sdc(handoff,$case_mode,$case_corner) [file join $work [file tail $original]]
    set stream [open $sdc(handoff,$case_mode,$case_corner) w]
    puts $stream [join $edited \n]
    close $stream
    puts "Case: $changed new or changed lines in [shown $sdc(handoff,$case_mode,$case_corner)]"
    if {!$changed} { fail input "the case changes no line of [shown $original]" }
}

# Check that each hand-off file is plain SDC for its corner and database
# Every command must be an SDC command and every bracket an object query, with
# no variable and no second command on a line, so that any timer reads it.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_transition set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check set_data_check
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
foreach key [lsort [array names sdc handoff,*]] {
    lassign [split $key ,] kind mode corner
    set file $sdc($key)
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set corner_name [dict get $corner_names $corner]
    set parasitics [expr {$spef($corner) eq "placement" ? "parasitics estimated from placement, not extracted" : "parasitics [shown $spef($corner)]"}]
    if {![string match "# *, hand-off SDC at $corner_name" [lindex $lines 0]]} {
        fail "hand-off SDC" "[shown $file] does not begin with a title for $corner_name"
    }
    if {[lindex $lines 1] ne "# Generated by scripts/handoff_sdc.tcl from [shown $odb] with $parasitics"} {
        fail "hand-off SDC" "[shown $file] was not generated from [shown $odb] with $parasitics: [lindex $lines 1]"
    }
    if {![llength [lsearch -all -glob $lines "# Mean clock arrival of core at $corner_name: *"]]} {
        fail "hand-off SDC" "[shown $file] gives no mean clock arrival at $corner_name"
    }
    set command ""
    set count 0
    foreach line $lines {
        set line [string trim $line]
        if {$command eq "" && ($line eq "" || [string match #* $line])} continue
        append command $line \n
        if {![info complete $command]} continue
        set word [lindex [regexp -all -inline {\S+} $command] 0]
        set nested [lmap {match name} [regexp -all -inline {\[([A-Za-z_]+)[\s\]]} $command] { set name }]
        if {$word ni $sdc_commands} {
            fail "hand-off SDC" "[shown $file]: '$word' is not an SDC command"
        } elseif {[llength [lmap name $nested { if {$name in $sdc_queries} continue; set name }]]} {
            fail "hand-off SDC" "[shown $file]: a command that is not an object query inside: [string trim $command]"
        } elseif {[regexp {[$;]} $command]} {
            fail "hand-off SDC" "[shown $file]: a variable or a second command in: [string trim $command]"
        }
        incr count
        set command ""
    }
    if {$command ne ""} { fail "hand-off SDC" "[shown $file] ends inside a command" }
    progress "[shown $file]: $count SDC commands"
}

# Run every timing session, one at a time
set runs {}
foreach corner $corners {
    foreach mode $modes {
        foreach kind {project handoff} { lappend runs [list $corner $mode $kind] }
    }
}
set number 0
foreach run $runs {
    lassign $run corner mode kind
    set name "$corner $mode $kind"
    set base [file join $work ${mode}_${corner}_$kind]
    file delete $base.tsv
    set table($name) $base.tsv
    set logs($name) $base.log
    incr number
    progress "session $number of [llength $runs]: $name SDC, log [shown $base.log]"
    set ::env(HANDOFF_SDC_SESSION) $base.tsv
    set ::env(HANDOFF_SDC_CORNER) $corner
    set ::env(HANDOFF_SDC_KIND) $kind
    set ::env(HANDOFF_SDC_FILE) $sdc($kind,$mode,$corner)
    set ::env(HANDOFF_SDC_SPEF) $spef($corner)
    set ::env(HANDOFF_SDC_ODB) $odb
    set ::env(TMPDIR) /tmp
    set status($name) [catch {exec timeout $session_limit openroad -no_splash -threads $threads -exit [info script] >& $base.log} message options]
    unset ::env(HANDOFF_SDC_SESSION)
    if {$status($name)} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code eq "124"} {
            fail session "$name timing ran past $session_limit s ([shown $base.log])"
        } else {
            fail session "$name timing failed ([shown $base.log])"
        }
        set stream [open $base.log]
        foreach line [lrange [split [string trim [read $stream]] \n] end-4 end] { puts "  $line" }
        close $stream
    }
    if {!$status($name)} { progress "session $number done" }
}

# Read the slack files
foreach run $runs {
    lassign $run corner mode kind
    set name "$corner $mode $kind"
    if {$status($name)} continue
    if {![file readable $table($name)]} {
        fail report "$name wrote no slack file ([shown $table($name)])"
        continue
    }
    set stream [open $table($name)]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[info procs edit_report] ne "" && $corner eq $case_corner && $mode eq $case_mode} {
        set before [llength $lines]
        set lines [edit_report $kind $lines]
        if {[llength $lines] != $before} { puts "Case: [expr {$before - [llength $lines]}] lines taken out of the $kind slack file" }
    }
    set rows 0
    set ended 0
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end" && [llength $fields] == 2} {
            set ended 1
            if {[lindex $fields 1] != $rows} {
                fail report "$name slack file has $rows rows and counts [lindex $fields 1]"
            }
            continue
        }
        lassign $fields port direction setup hold
        set good [expr {[llength $fields] == 4 && !$ended}]
        foreach value [list $setup $hold] {
            if {$value ni {none held} && ![string is double -strict $value]} { set good 0 }
        }
        if {!$good} {
            fail report "$name slack file has a line that does not parse: $line"
            continue
        }
        dict set slacks $corner $mode $kind $port [list $direction $setup $hold]
        incr rows
    }
    if {!$ended} { fail report "$name slack file ends without its count" }
}

# Compare every port's slack
set layout "%-6s %-5s %6s %6s %8s %10s %10s %10s %10s"
set summary_rows {}
set stream [open [file join $work compare.tsv] w]
puts $stream [join {corner mode port direction project_setup handoff_setup setup_difference project_hold handoff_hold hold_difference} \t]
set compared 0
set overall 0.0
foreach corner $corners {
    foreach mode $modes {
        if {![dict exists $slacks $corner $mode project] || ![dict exists $slacks $corner $mode handoff]} {
            fail report "$corner $mode: no slack file of both SDC files to compare"
            continue
        }
        set project [dict get $slacks $corner $mode project]
        set handoff [dict get $slacks $corner $mode handoff]
        set ports [lsort -unique [concat [dict keys $project] [dict keys $handoff]]]
        set timed 0
        set untimed {}
        foreach side {setup hold} { set largest($side) 0.0 }
        foreach {side label} {project "the project's" handoff "the hand-off"} {
            foreach port $ports {
                if {![dict exists [set $side] $port]} {
                    fail "missing port" "$corner $mode $port is missing from $label slack file"
                }
            }
        }
        foreach port $ports {
            if {![dict exists $project $port] || ![dict exists $handoff $port]} continue
            lassign [dict get $project $port] direction project_setup project_hold
            lassign [dict get $handoff $port] other handoff_setup handoff_hold
            set row [list $corner $mode $port $direction]
            foreach side {setup hold} {
                set before [set project_$side]
                set after [set handoff_$side]
                if {$before eq $after && $before in {none held}} {
                    dict set untimed $before $port 1
                    lappend row $before $after -
                    continue
                }
                if {$before in {none held} || $after in {none held}} {
                    fail difference "$corner $mode $port $side: project $before, hand-off $after"
                    lappend row $before $after -
                    continue
                }
                set difference [expr {$after - $before}]
                lappend row [ns $before] [ns $after] [ns $difference]
                incr timed
                set largest($side) [expr {max($largest($side), abs($difference))}]
                if {abs($difference) > $tolerance} {
                    fail difference [format "%s %s %s %s: project %s, hand-off %s, difference %s ns over %s ns" \
                        $corner $mode $port $side [ns $before] [ns $after] [ns $difference] $tolerance]
                }
            }
            puts $stream [join $row \t]
        }
        incr compared $timed
        set overall [expr {max($overall, $largest(setup), $largest(hold))}]
        set untimed_ports [llength [lsort -unique [concat {*}[lmap {reason names} $untimed { dict keys $names }]]]]
        lappend summary_rows [format $layout $corner $mode [llength $ports] $timed $untimed_ports \
            [format %.4f $largest(setup)] [format %.4f $largest(hold)] \
            [ns [lindex [dict get $project "all endpoints"] 1]] [ns [lindex [dict get $project "all endpoints"] 2]]]
        foreach {reason label} {held "held by case analysis" none "no path"} {
            if {[dict exists $untimed $reason]} {
                lappend summary_rows "    $label with both SDC files: [join [dict keys [dict get $untimed $reason]] {, }]"
            }
        }
    }
}
close $stream

puts ""
puts "Ports and endpoints with the project's SDC and with the hand-off SDC (ns)"
puts [format $layout Corner Mode Rows Slacks Untimed "Setup diff" "Hold diff" "WNS setup" "WNS hold"]
foreach row $summary_rows { puts $row }
puts "Rows count every port and the row of all endpoints. Slacks counts the setup and hold figures compared."
puts "Every port and check: [shown [file join $work compare.tsv]]"
puts ""
finish [format "%d slacks compared, largest difference %.4f ns, tolerance %s ns" $compared $overall $tolerance]
