# Scan netlist from a database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
puts "Scan netlist: [$block getName] from $::env(SCAN_ODB), [llength [$block getInsts]] instances"

# Apply a test edit
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    puts "Scan netlist: applying $::env(SCAN_EDIT)"
    source $::env(SCAN_EDIT)
}

# Leave out cells without a signal pin
set passive {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $passive} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend passive [$master getName] }
}
puts "Scan netlist: leaving out $passive"

write_verilog -remove_cells $passive $::env(SCAN_NETLIST)
puts "Scan netlist: wrote $::env(SCAN_NETLIST)"
