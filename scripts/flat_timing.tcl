# Flat timing of corr_top and its partitions

set started [clock seconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}
set sections {}
set instances {u_part0 u_part1 u_part2 u_part3}

proc progress {message} {
    puts [format "flat %4d s: %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
    if {[info exists ::summary]} { puts $::summary "FAIL $message" }
    flush stdout
}

proc record {text} {
    puts $::summary $text
    puts $text
}

proc section {title} {
    lappend ::sections $title
    record ""
    record "== $title"
}

proc finish {} {
    if {[info exists ::summary]} {
        close $::summary
        unset ::summary
    }
    if {[llength $::failures]} {
        puts "FLAT FAIL: [llength $::failures] failed checks, $::mode mode at $::corner_name"
        exit 1
    }
    puts "FLAT PASS: $::mode mode at $::corner_name"
    exit 0
}

# Source this file again under catch, so that a Tcl error still ends in a FAIL line
if {![info exists ::flat_body]} {
    set ::flat_body 1
    set ::mode ?
    set ::corner_name ?
    if {[catch {uplevel #0 [list source [info script]]} message]} {
        fail "script error: $message"
        finish
    }
    return
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc ns {value} {
    if {$value eq ""} { return - }
    return [string map {-0.000 +0.000} [format %+.3f $value]]
}

# Turn a property value into a number, or "" where no path is timed
proc number {value} {
    if {$value in {INF -INF inf -inf ""}} { return "" }
    return $value
}

proc smallest {args} {
    set values [lsearch -all -inline -not -exact $args ""]
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::min {*}$values]
}

proc largest {args} {
    set values [lsearch -all -inline -not -exact $args ""]
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::max {*}$values]
}

proc level {name} {
    if {[regexp {^(u_part[0-9]+)/} $name -> instance]} { return $instance }
    return top
}

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

# Pick the corner and mode
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
switch -- $corner {
    ss { set corner_name ss_100C_1v60 }
    ff { set corner_name ff_n40C_1v95 }
    default {
        set corner_name "an unknown corner"
        fail "FLAT_CORNER must be ss or ff, not '$corner'"
        finish
    }
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
    finish
}
set sides [expr {$corner eq "ss" ? {max min} : {min}}]

# Open the report folder
set reports [setting FLAT_REPORTS [file join $root build flat ${mode}_$corner]]
file mkdir $reports
set summary [open [file join $reports summary.rpt] w]
progress "$mode mode at $corner_name, reports in $reports"

# Check the inputs
set cell_lib [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
set sram_libs [setting FLAT_SRAM_LIBS [lsort [glob -nocomplain [file join $root build corr_top views *.lib]]]]
set part_netlist [setting FLAT_PART_NETLIST]
set part_spef [setting FLAT_PART_SPEF]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC [file join $root constraints corr_top_$mode.sdc]]
set budgets [setting FLAT_BUDGETS [file join $root signoff corr_part.toml]]

# Take the partition budgets from its hand-off SDC of this mode and corner instead, where a folder of them is given
set part_sdc_dir [setting FLAT_PART_SDC_DIR]
if {$part_sdc_dir ne ""} { set budgets [file join $part_sdc_dir corr_part_${mode}_$corner.sdc] }

section "Inputs"
set missing 0
foreach {label file needed} [list \
    "cell Liberty" $cell_lib 1 \
    "partition netlist" $part_netlist 1 \
    "top netlist" $top_netlist 1 \
    "top SDC" $sdc 1 \
    "partition budgets" $budgets 1 \
    "partition SPEF" $part_spef 0 \
    "top SPEF" $top_spef 0] {
    if {$file eq ""} {
        fail "missing $label: none given"
        incr missing $needed
    } elseif {![file readable $file] || [file size $file] == 0} {
        fail "missing $label: $file"
        incr missing $needed
    } else {
        record [format "%-18s %s" $label $file]
    }
}
if {![llength $sram_libs]} {
    fail "missing SRAM Liberty: none given"
    incr missing
}
foreach lib $sram_libs {
    if {![file readable $lib]} {
        fail "missing SRAM Liberty: $lib"
        incr missing
    } else {
        record [format "%-18s %s (typical only)" "SRAM Liberty" $lib]
    }
}
if {$missing} {
    progress "cannot time without the inputs above"
    finish
}

# Read the budgets of the partition's ports
# Each [[timing.port]] entry gives name patterns, modes and input_ns or
# output_ns as {minimum maximum}, the same as the sign-off configuration.
# A hand-off SDC gives each port delay as its budget plus the late mean clock
# arrival for -max and the early one for -min, and output delays subtract
# them, so the budget is the delay less that figure.
set port_budgets {}
if {$part_sdc_dir ne ""} {
    set stream [open $budgets]
    set text [read $stream]
    close $stream
    if {![regexp -line {^# Mean clock arrival of core at \S+: \S+ ns \(early ([-0-9.]+) ns, late ([-0-9.]+) ns} $text -> early late]} {
        fail "partition SDC: $budgets gives no mean clock arrival of core"
        finish
    }
    set delays {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay\s} $line]} continue
        if {![regexp {^set_(input|output)_delay -clock core -(max|min) ([-+]?[0-9.]+) \[get_ports (.+)\]$} $line -> direction side value query]} {
            fail "partition SDC: cannot read '$line'"
            continue
        }
        set reference [expr {$side eq "max" ? $late : $early}]
        set limit [expr {$direction eq "input" ? $value - $reference : $value + $reference}]
        dict set delays [list $direction [string trim $query "{}"]] $side [format %.4f $limit]
    }
    dict for {key limits} $delays {
        lassign $key direction query
        if {![dict exists $limits min] || ![dict exists $limits max]} {
            fail "partition SDC: $direction delay of $query lacks -min or -max"
            continue
        }
        set names [lmap pattern $query { regsub {\[\*\]$} $pattern "" }]
        lappend port_budgets [dict create name $names modes $mode ${direction}_ns [list [dict get $limits min] [dict get $limits max]]]
    }
} else {
    set entry ""
    set stream [open $budgets]
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[string match {\[*} $line]} {
            if {$entry ne ""} { lappend port_budgets $entry }
            set entry [expr {$line eq {[[timing.port]]} ? {modes {func shift}} : ""}]
            continue
        }
        if {$entry eq "" || ![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} continue
        switch -- $key {
            name - modes { dict set entry $key [regexp -all -inline {[^",\[\] ]+} $value] }
            input_ns - output_ns {
                set limits [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+} $value]
                if {[llength $limits] != 2} {
                    fail "budget file: cannot read '$line'"
                    continue
                }
                dict set entry $key $limits
            }
        }
    }
    if {$entry ne ""} { lappend port_budgets $entry }
    close $stream
}
progress "read [llength $port_budgets] port entries from $budgets"

# Return {minimum maximum} for one partition port in this mode
proc budget {port direction} {
    set base [regsub {\[[0-9]+\]$} $port ""]
    set key [expr {$direction eq "in" ? "input_ns" : "output_ns"}]
    set found {}
    foreach entry $::port_budgets {
        if {![dict exists $entry $key] || $::mode ni [dict get $entry modes]} continue
        foreach pattern [dict get $entry name] {
            if {$pattern ne "*" && [string match $pattern $base]} {
                lappend found [dict get $entry $key]
                break
            }
        }
    }
    if {[llength [lsort -unique $found]] > 1} {
        fail "budget file gives $port several budgets in $::mode mode: $found"
    }
    return [lindex $found 0]
}

# Read the libraries and netlists
progress "reading Liberty and netlists"
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design corr_top} message]} {
    fail "corr_top does not link: $message"
    finish
}

# Check that every instance is the partition's netlist, not an abstract
set before [llength $failures]
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        fail "$instance is missing from the top netlist"
    } elseif {![get_property $cell is_hierarchical]} {
        fail "$instance is a leaf cell ([get_property $cell ref_name]), so the partition is an abstract, not its netlist"
    } elseif {![llength [get_cells -quiet $instance/*]]} {
        fail "$instance holds no cells, so the partition netlist is a black box"
    } else {
        record [format "%-18s %d cells of %s" $instance [llength [get_cells -quiet $instance/*]] [get_property $cell ref_name]]
    }
}
set srams {}
foreach cell [get_cells *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} { lappend srams $cell }
}
if {[llength $srams] != 5} {
    fail "the top has [llength $srams] SRAM instances, and the design has five"
}
foreach cell $srams {
    if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
        fail "[get_full_name $cell] has no Liberty cell"
    }
}
if {[llength $failures] > $before} { finish }

# Read the parasitics
# Every name that the netlist lacks is counted, because a dropped node loses
# its capacitance without any other message.
proc read_parasitics {label spef args} {
    set log [file join $::reports spef_$label.log]
    sta::log_begin $log
    set status [catch {read_spef {*}$args $spef} message]
    sta::log_end
    if {$status} {
        fail "$label SPEF does not read: $message"
        return
    }
    set stream [open $log]
    set unknown [regexp -all -line {not found} [read $stream]]
    close $stream
    if {$unknown} {
        fail "$label SPEF names $unknown instances or nets that the netlist lacks (spef_$label.log)"
    }
}

section "Parasitics"
if {$top_spef ne "" && [file readable $top_spef]} {
    progress "reading top SPEF"
    read_parasitics top $top_spef
    record "top: $top_spef"
} else {
    record "top: none read"
}
if {$part_spef ne "" && [file readable $part_spef]} {
    foreach instance $instances {
        progress "reading partition SPEF into $instance"
        read_parasitics $instance $part_spef -path $instance
    }
    record "u_part0 to u_part3: $part_spef"
} else {
    record "u_part0 to u_part3: none read"
}

# Read the constraints with the clock tree built
# SIGNOFF_CORNER picks the SDC's SRAM derate for this corner.
progress "reading $sdc"
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner_name
set here [pwd]
cd $root
if {[catch {read_sdc $sdc} message]} {
    cd $here
    fail "the SDC does not read: $message"
    finish
}
cd $here
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Take the period, uncertainty and SRAM derates as the timer holds them
write_sdc -digits 4 [file join $reports effective.sdc]
set stream [open [file join $reports effective.sdc]]
set effective [read $stream]
close $stream
set clock [get_clocks -quiet core]
if {$clock eq ""} {
    fail "the SDC creates no clock core"
    finish
}
set period [get_property $clock period]
foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) .*core" $effective -> uncertainty($side)]} {
        fail "effective SDC: no $side uncertainty on core"
        set uncertainty($side) 0
    }
}
set sram_derate {}
foreach side {early late} {
    if {[regexp -line "^set_timing_derate -cell_delay -$side (\\S+) \\\[get_lib_cells \\{\[^\\}\]*sky130_sram" $effective -> value]} {
        dict set sram_derate $side $value
    } else {
        fail "effective SDC: no $side derate on the SRAM cells"
    }
}

# Check that every loaded net has parasitics
section "Annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set stream [open [file join $reports annotation.rpt] w]
puts $stream $text
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "annotation report not parsed (annotation.rpt)"
} else {
    set counts {}
    set part ""
    set unloaded 0
    set loaded 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set part [expr {$part eq "" ? "unannotated" : "partial"}]
            continue
        }
        if {![regexp {^ (\S+)$} $line -> driver] || $part eq ""} continue

        # Skip a driver with no load, such as an open Q_N or a tie cell's unused side
        if {$part eq "unannotated"} {
            set loads 0
            set pin [get_pins -quiet $driver]
            if {$pin eq "" && [get_ports -quiet $driver] ne ""} { set pin [sta::get_port_pin [get_ports $driver]] }
            if {$pin ne ""} {
                set iterator [$pin connected_pin_iterator]
                while {[$iterator has_next]} {
                    set other [$iterator next]
                    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
                }
                $iterator finish
            }
            if {!$loads} {
                incr unloaded
                continue
            }
            incr loaded
        }
        dict incr counts "$part [level $driver]"
    }
    set detail [lmap {key count} $counts { set key "$key $count" }]
    record "drivers without parasitics: $loaded with loads, $unloaded with no load (not counted)"
    record "drivers whose parasitics miss some loads: $partial"
    if {[llength $detail]} { record "by level: [join $detail {, }]" }
    if {$loaded || $partial} {
        fail "parasitics: $loaded loaded drivers unannotated and $partial partially annotated (annotation.rpt)"
    }
}

# Measure the clock arrival at every register, midway between early and late
# The budgets count from this mean at each level, as the sign-off port budgets
# do. The SRAM clock pins are left out, as sign-off leaves out macros.
progress "measuring clock arrival"
set macros [lmap cell $srams { get_full_name $cell }]
set arrivals {}
set left_out 0
foreach pin [all_registers -rise_clock core -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
        incr left_out
        continue
    }
    set early [number [get_property $pin arrival_min_rise]]
    set late [number [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} continue
    dict lappend arrivals [level [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}
set falling 0
foreach pin [all_registers -fall_clock core -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { incr falling }
}

section "Clock arrival at registers, ns"
record [format "%-8s %9s %8s %8s %8s %14s %14s %14s %s" Level Registers Min Mean Max "Min-top mean" "Mean-top mean" "Max-top mean" "Beyond 0.15"]
if {![dict exists $arrivals top]} {
    fail "clock arrival: no top register is clocked by core"
    finish
}
foreach name [concat top $instances] {
    if {![dict exists $arrivals $name]} {
        fail "clock arrival: no register of $name is clocked by core"
        continue
    }
    set times [dict get $arrivals $name]
    set mean($name) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set offset [expr {$mean($name) - $mean(top)}]
    set beyond [llength [lmap time $times { if {abs($time - $mean(top)) <= 0.15} continue; set time }]]
    record [format "%-8s %9d %8.3f %8.3f %8.3f %14s %14s %14s %d" $name [llength $times] $low $mean($name) $high \
        [ns [expr {$low - $mean(top)}]] [ns $offset] [ns [expr {$high - $mean(top)}]] $beyond]
    if {$name ne "top" && abs($offset) > 0.15} {
        fail "clock arrival: mean at $name registers is [ns $offset] ns from the top registers' mean, target 0.15 ns"
    }
}
record "registers on the rising edge of core"
if {$left_out} { record "SRAM clock pins left out: $left_out" }
if {$falling} { record "registers on the falling edge, not counted: $falling" }
foreach key [array names ::clock_arrival::chosen] {
    set pin [get_pins -quiet [lindex [split $key ,] 1]]
    if {$pin eq ""} continue
    set reference [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    record "top SDC port delays refer to [get_full_name $pin], [ns [expr {$reference - $mean(top)}]] ns from the top registers' mean"
}

# Sum the slack of every endpoint by level
progress "timing every endpoint"
foreach side $sides {
    set worst($side) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst($side)) > 1e6} { set worst($side) "" }
    foreach name [concat top $instances] {
        set slack($side,$name) ""
        set total($side,$name) 0.0
        set failing($side,$name) 0
    }
}
foreach pin [sta::endpoints] {
    set name [level [get_full_name $pin]]
    foreach side $sides {
        set value [number [get_property $pin slack_$side]]
        if {$value eq ""} continue
        set slack($side,$name) [smallest $slack($side,$name) $value]
        if {$value < 0} {
            set total($side,$name) [expr {$total($side,$name) + $value}]
            incr failing($side,$name)
        }
    }
}

set check(max) setup
set check(min) hold
foreach side $sides {
    section "[string totitle $check($side)] at $corner_name, ns"
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    record [format "%-8s %10s %12s %9s" Level WNS TNS Failing]
    foreach name [concat top $instances] {
        record [format "%-8s %10s %12.3f %9d" $name [ns $slack($side,$name)] $total($side,$name) $failing($side,$name)]
    }
    record [format "%-8s %10s %12.3f %9d" all [ns $worst($side)] $tns $count]
    if {$count || ($worst($side) ne "" && $worst($side) < 0)} {
        fail "$check($side): $count failing endpoints, worst [ns $worst($side)] ns, TNS [format %.3f $tns] ns"
    }

    # Report the worst paths, overall and inside each partition
    set file [file join $reports $check($side).rpt]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $file
    foreach instance $instances {
        set cells [get_cells $instance/*]
        puts [set stream [open $file a]] "\n#### Paths inside $instance\n"
        close $stream
        report_checks -path_delay $side -from $cells -to $cells -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 >> $file
    }
    record "worst paths: [file tail $file]"
    if {$worst($side) ne ""} { set report_worst($check($side)) $worst($side) }
}

# Sort the partition's ports into groups
set port_groups {
    "feedthrough in" in {snap_in_valid snap_in_addr snap_in_data}
    "feedthrough out" out {snap_out_valid snap_out_addr snap_out_data}
    "samples" in {sample_i sample_q epoch_tick}
    "configuration" in {cfg_valid cfg_data}
    "measurements" out {meas_valid meas_data}
    "measurement credit" in {meas_credit}
    "gps request" out {tbl_gps_req tbl_gps_addr}
    "gps read data" in {tbl_gps_rvalid tbl_gps_rdata}
    "bds request" out {tbl_bds_req tbl_bds_addr}
    "bds read data" in {tbl_bds_rvalid tbl_bds_rdata}
    "sec request" out {tbl_sec_req tbl_sec_addr}
    "sec read data" in {tbl_sec_rvalid tbl_sec_rdata}
    "reset" in {rst_n}
    "scan in" in {scan_in}
    "scan enable" in {scan_en}
    "scan out" out {scan_out}
}

# Let case analysis hold scan_en in the func mode only, which that value defines
set may_hold [expr {$mode eq "func" ? {scan_en} : {}}]

# Port figures, from the first cell inside the instance
# An input is measured at its loads inside the instance and an output at its
# driver there, so the wire between pin and cell counts as outside. That is
# pessimistic for setup and for output hold, and optimistic for input hold
# by that wire's delay.
progress "measuring port paths of every instance"
set table {}
set held_ports {}
set paths_file [file join $reports ports.rpt]
close [open $paths_file w]
foreach instance $instances {
    set grouped {}
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set base [regsub {\[[0-9]+\]$} $port ""]
        set group ""
        foreach {name direction bases} $port_groups {
            if {$base in $bases} { set group $name }
        }
        if {$group eq ""} {
            if {$port ne "clk"} { fail "$instance/$port is in no port group" }
            continue
        }
        dict lappend grouped $group $port
    }

    foreach {group direction bases} $port_groups {
        if {![dict exists $grouped $group]} {
            fail "$instance has no port of group $group"
            continue
        }
        set ports [dict get $grouped $group]
        set row [dict create instance $instance group $group direction $direction ports [llength $ports] constant 0]
        set leaves {}
        set setup_slack ""
        set hold_slack ""
        set setup_margin ""
        set hold_margin ""
        set setup_outside ""
        set hold_outside ""
        set setup_bound ""
        set hold_bound ""
        set limits {}
        foreach port $ports {
            set net [get_nets -quiet $instance/$port]
            set cells {}
            set held 0
            foreach leaf [get_pins -quiet -of_objects $net] {
                set pin_direction [get_property $leaf direction]
                if {($direction eq "in") != ($pin_direction eq "input")} continue
                if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
                    set held 1
                    continue
                }
                if {[number [get_property $leaf slack_max]] eq "" && [number [get_property $leaf slack_min]] eq ""} continue
                lappend cells $leaf
            }

            # Leave out a port that case analysis holds, where the mode allows it
            if {$held && ![llength $cells]} {
                if {[regsub {\[[0-9]+\]$} $port ""] ni $may_hold} {
                    fail "$instance/$port is held by case analysis in $mode mode, so it is not timed"
                    continue
                }
                dict incr row constant
                dict set held_ports $port 1
                continue
            }
            set limit [budget $port $direction]
            if {$limit eq ""} {
                fail "$instance/$port has no $direction budget in $mode mode"
                continue
            }
            lappend limits $limit
            lassign $limit least most
            lappend leaves {*}$cells

            # Take the worst outside part and slack of this port
            foreach leaf $cells {
                set late_arrival [largest [number [get_property $leaf arrival_max_rise]] [number [get_property $leaf arrival_max_fall]]]
                set early_arrival [smallest [number [get_property $leaf arrival_min_rise]] [number [get_property $leaf arrival_min_fall]]]
                set late_slack [number [get_property $leaf slack_max]]
                set early_slack [number [get_property $leaf slack_min]]
                set setup_slack [smallest $setup_slack $late_slack]
                set hold_slack [smallest $hold_slack $early_slack]
                if {$direction eq "in"} {
                    set late_outside [expr {$late_arrival eq "" ? "" : $late_arrival - $mean($instance)}]
                    set early_outside [expr {$early_arrival eq "" ? "" : $early_arrival - $mean($instance)}]
                } else {
                    set late_outside ""
                    set early_outside ""
                    foreach edge {rise fall} {
                        set arrival [number [get_property $leaf arrival_max_$edge]]
                        set value [number [get_property $leaf slack_max_$edge]]
                        if {$arrival ne "" && $value ne ""} {
                            set required [expr {$arrival + $value}]
                            set late_outside [largest $late_outside \
                                [expr {$period - $uncertainty(setup) + $mean($instance) - $required}]]
                        }
                        set arrival [number [get_property $leaf arrival_min_$edge]]
                        set value [number [get_property $leaf slack_min_$edge]]
                        if {$arrival ne "" && $value ne ""} {
                            set required [expr {$arrival - $value}]
                            set early_outside [smallest $early_outside \
                                [expr {$mean($instance) + $uncertainty(hold) - $required}]]
                        }
                    }
                }
                if {$late_outside ne "" && ($setup_margin eq "" || $most - $late_outside < $setup_margin)} {
                    set setup_outside $late_outside
                    set setup_margin [expr {$most - $late_outside}]
                    set setup_bound $most
                }
                if {$early_outside ne "" && ($hold_margin eq "" || $early_outside - $least < $hold_margin)} {
                    set hold_outside $early_outside
                    set hold_margin [expr {$early_outside - $least}]
                    set hold_bound $least
                }
            }
        }
        set limits [lsort -unique $limits]
        dict set row budget [expr {[llength $limits] == 1 ? [lindex $limits 0] : "mixed"}]
        dict set row timed [llength $leaves]
        foreach key {setup_slack setup_outside setup_margin hold_slack hold_outside hold_margin} {
            dict set row $key [set $key]
        }
        if {"max" ni $sides} {
            foreach key {setup_slack setup_outside setup_margin} { dict set row $key "" }
        }

        # Leave a group out of the table where case analysis holds all of it
        if {[dict get $row constant] < [dict get $row ports]} { lappend table $row }

        # Judge the group and report its worst paths
        set label "$instance $group"
        if {![llength $leaves]} {
            if {![dict get $row constant]} { fail "$label: no timed path through its ports" }
            continue
        }
        foreach side $sides {
            set key [expr {$side eq "max" ? "setup" : "hold"}]
            set margin [dict get $row ${key}_margin]
            set figure [dict get $row ${key}_slack]
            if {$margin eq "" || $figure eq ""} {
                fail "$label $key: no timed path through its ports"
                continue
            }
            if {$margin < 0} {
                fail [format "%s %s: outside part %.3f ns against the budget %.3f ns" $label $key [dict get $row ${key}_outside] [set ${key}_bound]]
            }
            if {$figure < 0} {
                fail "$label $key: flat slack [ns $figure] ns"
            }
            puts [set stream [open $paths_file a]] "\n#### $label, $key\n"
            close $stream
            report_checks -path_delay $side -through $leaves -group_path_count 1 -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 3 >> $paths_file
        }
    }
}

section "Port budgets of every instance, $mode mode at $corner_name, ns"
record "Outside parts count from the mean clock arrival at the instance's own registers."
record "Setup margin is the budget less the outside part, and hold margin is the outside part less the minimum."
set layout "%-8s %-19s %-3s %5s %13s %9s %9s %8s %9s %9s %8s"
record [format $layout Instance "Port group" Dir Pins "Budget min/max" "Setup" "Outside" "Margin" "Hold" "Outside" "Margin"]
set stream [open [file join $reports ports.tsv] w]
puts $stream [join {instance group direction pins budget_min budget_max setup_slack setup_outside setup_margin hold_slack hold_outside hold_margin} \t]
foreach row $table {
    set limit [dict get $row budget]
    set shown [expr {$limit eq "mixed" ? "mixed" : [format "%.1f/%.1f" {*}$limit]}]
    record [format $layout [dict get $row instance] [dict get $row group] [dict get $row direction] \
        [expr {[dict get $row ports] - [dict get $row constant]}] $shown \
        [ns [dict get $row setup_slack]] [ns [dict get $row setup_outside]] [ns [dict get $row setup_margin]] \
        [ns [dict get $row hold_slack]] [ns [dict get $row hold_outside]] [ns [dict get $row hold_margin]]]
    set fields [list [dict get $row instance] [dict get $row group] [dict get $row direction] \
        [expr {[dict get $row ports] - [dict get $row constant]}]]
    lappend fields {*}[expr {$limit eq "mixed" ? {mixed mixed} : $limit}]
    foreach key {setup_slack setup_outside setup_margin hold_slack hold_outside hold_margin} {
        lappend fields [ns [dict get $row $key]]
    }
    puts $stream [join $fields \t]
}
close $stream
if {[dict size $held_ports]} { record "held by case analysis and left out: [join [dict keys $held_ports] {, }]" }
record "worst path of each group: ports.rpt; table: ports.tsv"

# Time the SRAM read data paths
# Each read port launches on the falling edge into the top's read data
# register, which then feeds the word register inside a partition.
section "SRAM read data at $corner_name, estimates (typical-only SRAM view), ns"
record "SRAM cell derate from the SDC: [join [lmap {side value} $sram_derate { set side "$side $value" }] {, }]"
record [format "%-18s %-6s %-8s %12s %12s %12s %12s" SRAM Port Serves "Read setup" "Read hold" "Word setup" "Word hold"]
set read_leaves {}
foreach instance $instances {
    foreach port [get_pins [list $instance/tbl_*_rdata* $instance/tbl_*_rvalid]] {
        lappend read_leaves {*}[lmap leaf [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
            if {[get_property $leaf direction] ne "input"} continue
            set leaf
        }]
    }
}
set sram_file [file join $reports sram.rpt]
close [open $sram_file w]
set sram_rows 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set name [get_full_name $cell]
    foreach port {dout0 dout1} {
        set data [get_pins -quiet $name/$port*]
        if {$data eq ""} continue
        set registers {}
        foreach end [get_fanout -from $data -endpoints_only -flat] {
            if {[get_property $end direction] ne "input"} continue
            set register [get_cells -of_objects $end]
            dict set registers [get_full_name $register] $register
        }
        set registers [dict values $registers]
        progress "$name $port: [llength $registers] read data registers"
        if {![llength $registers]} {
            record [format "%-18s %-6s %-8s %12s" $name $port - "not used"]
            continue
        }
        foreach instance $instances {
            set word [lmap leaf $read_leaves { if {[level [get_full_name $leaf]] ne $instance} continue; set leaf }]
            if {![llength $word]} continue
            set served [find_timing_paths -from $registers -through $word -path_delay max -group_path_count 1]
            if {![llength $served]} continue

            # Take each slack before the next search, which frees the paths of this one
            set figures {}
            foreach side {max min} {
                set paths [find_timing_paths -through $data -to $registers -path_delay $side -group_path_count 1]
                dict set figures read $side [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : ""}]
                set paths [find_timing_paths -from $registers -through $word -path_delay $side -group_path_count 1]
                dict set figures word $side [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : ""}]
            }
            foreach side $sides {
                puts [set stream [open $sram_file a]] "\n#### $name $port to $instance, $check($side)\n"
                close $stream
                report_checks -through $data -to $registers -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins} -digits 3 >> $sram_file
                report_checks -from $registers -through $word -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins} -digits 3 >> $sram_file
            }
            set shown {}
            foreach hop {read word} {
                foreach side {max min} {
                    if {$side in $sides} {
                        lappend shown [ns [dict get $figures $hop $side]]
                    } else {
                        lappend shown -
                    }
                }
            }
            record [format "%-18s %-6s %-8s %12s %12s %12s %12s" $name $port $instance {*}$shown]
            incr sram_rows
            foreach hop {read word} {
                foreach side $sides {
                    set value [dict get $figures $hop $side]
                    if {$value eq ""} {
                        fail "SRAM $name $port to $instance: no $hop $check($side) path"
                    } elseif {$value < 0} {
                        fail "SRAM $name $port to $instance: $hop $check($side) slack [ns $value] ns (estimate)"
                    }
                }
            }
        }
    }
}
if {!$sram_rows} { fail "SRAM read data: no read path found" }
record "paths: sram.rpt"

# Read the reports back
# Every section must be in the summary and every path report must parse, with
# its worst slack the same as the timer's.
close $summary
unset summary
set stream [open [file join $reports summary.rpt]]
set written [read $stream]
close $stream
set summary [open [file join $reports summary.rpt] a]
foreach title $sections {
    set start [string first "== $title\n" $written]
    if {$start < 0} {
        fail "summary section '$title' is missing"
        continue
    }
    set body [string range $written [expr {$start + [string length "== $title\n"]}] end]
    set end [string first "\n== " $body]
    if {$end >= 0} { set body [string range $body 0 $end] }
    if {![regexp {[0-9]} $body]} { fail "summary section '$title' has no figures" }
}
foreach {file expected} [list setup.rpt [expr {"max" in $sides}] hold.rpt 1 ports.rpt 1 sram.rpt 1] {
    if {!$expected} continue
    set path [file join $reports $file]
    if {![file exists $path]} {
        fail "report $file is missing"
        continue
    }
    set stream [open $path]
    set figures [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]]
    close $stream
    if {![llength $figures]} {
        fail "report $file has no slack that parses"
        continue
    }
    set check_name [string map {.rpt ""} $file]
    set slacks [lmap {line value} $figures { set value }]
    if {[info exists report_worst($check_name)]} {
        set lowest [tcl::mathfunc::min {*}$slacks]
        if {abs($lowest - $report_worst($check_name)) > 0.0015} {
            fail "report $file has a worst slack of $lowest ns, and the timer's worst is [ns $report_worst($check_name)] ns"
        }
    }
    record "report $file: [expr {[llength $figures] / 2}] paths parsed"
}

finish
