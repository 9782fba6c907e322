# Antenna areas of the partition pins

# The abstract LEF has no antenna values, so the top's antenna repair and
# checks would see the top wires on a partition pin with no gate and no
# diffusion behind them. Each pin gets the gate area and the diffusion area of
# the cells on its net inside the partition, from the cell LEF.
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set gate_area [dict create]
set diff_area [dict create]
set stream [open $cell_lef]
set macro ""
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set gate_area $macro/$pin $area
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
        dict set diff_area $macro/$pin $area
    }
}
close $stream

# Sum the areas on each port net
set block [ord::get_db_block]
set pin_lines [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $gate_area $key]} { set gate [expr {$gate + [dict get $gate_area $key]}] }
        if {[dict exists $diff_area $key]} { set diff [expr {$diff + [dict get $diff_area $key]}] }
    }
    set lines {}
    if {$gate > 0} { lappend lines [format "    ANTENNAGATEAREA %.6f ;" $gate] }
    if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diff] }
    dict set pin_lines [$bterm getName] $lines
}

# Write the areas after each pin's DIRECTION line
set lef_file $::env(ABSTRACT_DIR)/corr_part.lef
set stream [open $lef_file]
set text [split [read $stream] "\n"]
close $stream
set patched {}
set pin ""
set annotated 0
foreach line $text {
    lappend patched $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*DIRECTION\s} $line] && $pin ne "" && [dict exists $pin_lines $pin]} {
        set lines [dict get $pin_lines $pin]
        if {[llength $lines]} {
            lappend patched {*}$lines
            incr annotated
        }
        set pin ""
    }
}
set stream [open $lef_file w]
puts -nonewline $stream [join $patched "\n"]
close $stream
puts "part_abstract: antenna areas on $annotated of [dict size $pin_lines] signal pins"
