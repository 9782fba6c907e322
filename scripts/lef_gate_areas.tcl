# Gate areas on macro input pins

lassign $argv source target area
if {$area eq ""} { error "lef_gate_areas: give a source LEF, a target LEF and an area" }

# Read the source LEF
set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# Add the area to every signal input that states no gate
# The check that reads the copy sees a gate behind each such pin, so the
# wires of the next level into it are repaired.
set output {}
set pin ""
set added 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set pin_lines [list $line]
        set input 0
        set gate 0
        set supply 0
        continue
    }
    if {$pin eq ""} {
        lappend output $line
        continue
    }
    lappend pin_lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} { set input 1 }
    if {[regexp {^\s*ANTENNAGATEAREA\s} $line]} { set gate 1 }
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
        foreach pin_line $pin_lines {
            lappend output $pin_line
            if {$input && !$gate && !$supply && [regexp {^(\s*)DIRECTION\s} $pin_line -> indent]} {
                lappend output "${indent}ANTENNAGATEAREA $area ;"
                incr added
            }
        }
        set pin ""
    }
}
if {$pin ne ""} { error "lef_gate_areas: pin $pin of $source has no END" }
if {$added == 0} { error "lef_gate_areas: no input pin of $source lacked a gate area" }

# Write the copy
file mkdir [file dirname $target]
set stream [open $target.new w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $target.new $target
puts "lef_gate_areas: [file tail $target], gate area $area um2 on $added input pins"
