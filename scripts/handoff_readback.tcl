# Hand-off view read-back

set started [clock seconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc progress {message} {
    puts [format "handoff_readback %4d s: %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
    flush stdout
}

proc finish {summary} {
    if {[llength $::failures]} {
        puts "HANDOFF READBACK FAIL: [llength $::failures] failed checks, $summary"
        exit 1
    }
    puts "HANDOFF READBACK PASS: $summary"
    exit 0
}

# Source this file again under catch, so that a Tcl error still ends in a FAIL line
if {![info exists ::readback_body]} {
    set ::readback_body 1
    if {[catch {uplevel #0 [list source [info script]]} message]} {
        puts $::errorInfo
        fail "script: $message"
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

set views [setting READBACK_DIR [file join $root build handoff]]
set step [setting READBACK_STEP]
set kit_corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms sky130hd lef]
set sram_dir [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_sram_macros]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# Take the case's edit of one view
# A case names a view under the hand-off folder and edits a copy of it, which
# every step then reads in place of the view.
set case_view ""
if {[setting READBACK_CASE] ne ""} {
    source [setting READBACK_CASE]
    puts "Case: [file tail [setting READBACK_CASE]], edits $case_view"
    puts "Case expects: $case_expect"
}

# Give the file of a hand-off view, or the case's edited copy
proc view {relative} {
    set file [file join $::views $relative]
    if {$relative ne $::case_view} { return $file }
    set copy [file join [setting READBACK_CASE_DIR [file join $::views readback case]] $relative]
    if {![file exists $copy]} {
        if {![file readable $file]} { error "the case edits $relative, which is missing" }
        set stream [open $file]
        set lines [split [read $stream] \n]
        close $stream
        file mkdir [file dirname $copy]
        set stream [open $copy w]
        puts -nonewline $stream [join [edit_view $lines] \n]
        close $stream
    }
    return $copy
}

proc require {label file} {
    if {![file readable $file] || [file size $file] == 0} { error "missing $label [shown $file]" }
}

# Signal pins of a LEF macro, from the database, as {name direction}
proc lef_pins {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return {} }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
    return [lsort $pins]
}

# Supply pins of a LEF macro
proc lef_supplies {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return {} }
    return [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        $mterm getName
    }]
}

if {$step eq "views"} {
    # Read every LEF of the hand-off
    read_lef [file join $platform sky130_fd_sc_hd.tlef]
    read_lef [file join $platform sky130_fd_sc_hd_merged.lef]
    set levels [setting READBACK_LEVELS {corr_part corr_top}]
    foreach level $levels {
        set supplies($level) {}
        set file [view $level/$level.lef]
        if {![file readable $file] || [file size $file] == 0} {
            fail "missing LEF [shown $file]"
            continue
        }
        if {[catch {read_lef $file} message]} {
            fail "$level.lef does not read: $message"
            continue
        }
        set pins($level) [lef_pins $level]
        set supplies($level) [lef_supplies $level]
        if {![llength $pins($level)]} {
            fail "$level.lef has no macro $level with signal pins"
            continue
        }
        progress "$level.lef: macro $level, [llength $pins($level)] signal pins"
    }

    # Read every Liberty view and hold it to the LEF and to the other corners
    foreach level $levels {
        set reference ""
        foreach {corner kit} $kit_corners {
            set name ${level}_$corner.lib
            set file [view $level/$name]
            if {![file readable $file] || [file size $file] == 0} {
                fail "missing Liberty [shown $file]"
                continue
            }
            if {[catch {read_liberty $file} message]} {
                fail "$name does not read: $message"
                continue
            }
            set library [sta::find_liberty ${level}_$corner]
            if {$library eq "NULL"} {
                fail "$name holds no library ${level}_$corner"
                continue
            }
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {$cell eq ""} {
                fail "$name: no cell $level"
                continue
            }

            # Compare the pins with the LEF
            # The timing model writes the supply pins as inputs, so the LEF's
            # supply pins are left out by name.
            set lib_pins {}
            foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
                if {[$pin is_bus] || [get_property $pin name] in $supplies($level)} continue
                lappend lib_pins [list [get_property $pin name] [get_property $pin direction]]
            }
            set lib_pins [lsort $lib_pins]
            if {[info exists pins($level)] && $lib_pins ne $pins($level)} {
                set missing [lmap pin $pins($level) { if {$pin in $lib_pins} continue; set pin }]
                set extra [lmap pin $lib_pins { if {$pin in $pins($level)} continue; set pin }]
                fail "$name: pins differ from $level.lef, [llength $missing] missing ([lrange $missing 0 3]), [llength $extra] not in the LEF ([lrange $extra 0 3])"
            }

            # Compare the arcs with the first corner
            set arcs {}
            foreach arc_set [$cell timing_arc_sets] {
                set from [$arc_set from]
                lappend arcs [list [expr {$from eq "NULL" ? "" : [$from name]}] [[$arc_set to] name] [$arc_set role]]
            }
            set arcs [lsort $arcs]
            if {![llength $arcs]} {
                fail "$name: cell $level has no timing arc"
                continue
            }
            if {$reference eq ""} {
                set reference [list $name $arcs]
            } elseif {$arcs ne [lindex $reference 1]} {
                lassign $reference first first_arcs
                set missing [lmap arc $first_arcs { if {$arc in $arcs} continue; set arc }]
                set extra [lmap arc $arcs { if {$arc in $first_arcs} continue; set arc }]
                fail "$name: arcs differ from $first, [llength $missing] missing ([lrange $missing 0 2]), [llength $extra] more ([lrange $extra 0 2])"
            }
            progress "$name: cell $level, [llength $lib_pins] pins, [llength $arcs] arcs"
        }
    }
    finish "LEF and Liberty of [join $levels {, }]"
}

if {$step ne "timing"} { error "READBACK_STEP must be views or timing, not '$step'" }

# Pick the level, mode and corner
set design [setting READBACK_DESIGN]
set mode [setting READBACK_MODE]
set corner [setting READBACK_CORNER]
if {![dict exists $kit_corners $corner]} { error "READBACK_CORNER must be ss, tt or ff, not '$corner'" }
set kit [dict get $kit_corners $corner]
set label "$design $mode $corner"

# Read the kit's views, and for the top the partition's hand-off views
read_lef [file join $platform sky130_fd_sc_hd.tlef]
read_lef [file join $platform sky130_fd_sc_hd_merged.lef]
read_liberty [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$kit.lib]
switch -- $design {
    corr_part {}
    corr_top {
        foreach sram $srams {
            read_lef [file join $sram_dir lef $sram.lef]
            read_liberty [file join $sram_dir lib ${sram}_TT_1p8V_25C.lib]
        }
        require "partition LEF" [view corr_part/corr_part.lef]
        read_lef [view corr_part/corr_part.lef]
        require "partition Liberty" [view corr_part/corr_part_$corner.lib]
        read_liberty [view corr_part/corr_part_$corner.lib]
    }
    default { error "READBACK_DESIGN must be corr_part or corr_top, not '$design'" }
}

# Link the hand-off netlist
set netlist [view $design/$design.v]
require netlist $netlist
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
progress "$label: linked [llength [$block getInsts]] instances of [shown $netlist]"

# Give every macro instance a Liberty cell
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [info exists checked($master)]} continue
    set checked($master) 1
    if {[get_lib_cells -quiet */$master] eq ""} { fail "$label: no Liberty cell for $master" }
}

# Hold the netlist's ports to the level's own LEF
set lef [view $design/$design.lef]
require LEF $lef
set stream [open $lef]
set lef_ports {}
set pin ""
set use signal
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use signal
        set direction ""
    }
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction
    if {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        if {[string toupper $use] ni {POWER GROUND}} { lappend lef_ports [list $pin [string tolower $direction]] }
        set pin ""
    }
}
close $stream
set netlist_ports [lsort [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    list [$bterm getName] [string tolower [$bterm getIoType]]
}]]
if {[lsort $lef_ports] ne $netlist_ports} {
    fail "$label: ports of $design.v differ from $design.lef ([llength $netlist_ports] against [llength $lef_ports])"
}

# Read the parasitics with the file's own divider
proc read_parasitics {file} {
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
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

set spef [view $design/${design}_$corner.spef]
require SPEF $spef
read_parasitics $spef
set unannotated [unannotated_loads]
if {[llength $unannotated]} {
    fail "$label: [file tail $spef] leaves [llength $unannotated] loaded nets unannotated, such as [lindex $unannotated 0]"
}
progress "$label: read [file tail $spef]"

# Read the hand-off constraints and time as sign-off does
set sdc [view $design/${design}_${mode}_$corner.sdc]
require SDC $sdc
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    fail "$label: unconstrained endpoints with the hand-off SDC: [lindex [split $unconstrained \n] 0]"
}

# Compare worst setup and hold with the sign-off figures
# A figure is taken from READBACK_FIGURES (name=value) before the sign-off report.
set tolerance [setting READBACK_TOLERANCE 0.010]
set report [setting READBACK_REPORT]
set report_text ""
if {$report ne "" && [file readable $report]} {
    set stream [open $report]
    set report_text [read $stream]
    close $stream
}
foreach {kind side} {setup max hold min} {
    set figure ${kind}_slack_${mode}_${kit}_ns
    set measured [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set given ""
    foreach pair [setting READBACK_FIGURES] {
        if {[regexp "^$figure=(\\S+)$" $pair -> value]} { set given $value }
    }
    if {$given eq ""} {
        regexp "\"$figure\"\\s*:\\s*(\[-+0-9.eE\]+)" $report_text -> given
    }
    if {$given eq ""} {
        fail "$label $kind: no sign-off figure $figure in READBACK_FIGURES or [shown $report]"
        continue
    }
    set difference [expr {$measured - $given}]
    set line [format "%s %s: %+.3f ns, sign-off %+.3f ns, difference %+.4f ns" $label $kind $measured $given $difference]
    if {abs($difference) > $tolerance} {
        fail "$line, more than $tolerance ns"
    } else {
        progress $line
    }
}
finish $label
