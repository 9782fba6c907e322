# Top repair setup

source [file join [file dirname [info script]] top_padding.tcl]

# Move the read data registers to their SRAM data pins
source [file join [file dirname [info script]] top_read_registers.tcl]

# Lift the case analysis on scan_en for this repair only, because the resizer
# leaves constant nets alone and scan_en runs to all four partitions. Every
# later stage reads the SDC again and holds it at 0.
unset_case_analysis [get_ports scan_en]
