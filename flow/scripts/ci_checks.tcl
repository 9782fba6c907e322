# Flow checks after global placement

set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set failures {}

# Load the placed database at the slow corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $odb_file
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Read the constraints and count objects that match nothing
puts "Check: constraints [file tail $sdc_file] match every object they name"
sta::redirect_string_begin
set read_error [catch { read_sdc $sdc_file } message]
set text [sta::redirect_string_end]
set unmatched 0
if {$read_error} {
    puts "  read_sdc stopped: $message"
    incr unmatched
}
foreach line [split $text "\n"] {
    if {[regexp {not found|no matches|matches nothing} $line]} {
        puts "  $line"
        incr unmatched
    }
}
puts "  unmatched objects: $unmatched"
if {$unmatched} { lappend failures "unmatched constraint objects" }

# Count unconstrained endpoints
puts "Check: every endpoint is constrained"
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set unconstrained 0
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $text -> verb count]} {
    set unconstrained $count
}
foreach line [split $text "\n"] {
    if {[regexp {^Warning|^\[WARNING} $line]} { puts "  $line" }
}
set setup_warnings [regexp -all -line {^Warning: There (are|is) \d+} $text]
puts "  unconstrained endpoints: $unconstrained, check_setup warnings: $setup_warnings"
if {$unconstrained || $setup_warnings} { lappend failures "check_setup" }

# Check macro placement
puts "Check: macros are placed legally"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER PLACED}} {
        puts "  [$inst getName] is $status"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "  [$inst getName] lies outside the core"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} break
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "  [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
puts "  macros: [llength $macros], illegal: $illegal"
if {$illegal} { lappend failures "macro placement" }

# Check that every cell supply pin reaches a supply net and the grid is whole
puts "Check: every supply pin is connected and the grid reaches its pins"
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$floating < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            incr floating
        }
    }
}
puts "  supply pins off their net: $floating"
if {$floating} { lappend failures "supply connection" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch { check_power_grid -net [$net getName] -floorplanning } message]} {
        puts "  [$net getName]: $message"
        lappend failures "power grid [$net getName]"
    } else {
        puts "  [$net getName]: grid connected"
    }
}

# Report the verdict
if {[llength $failures]} {
    puts "CI FLOW CHECKS FAIL ([file tail $sdc_file]): [join $failures {, }]"
    exit 1
}
puts "CI FLOW CHECKS PASS ([file tail $sdc_file])"
