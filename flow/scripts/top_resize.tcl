# Top repair setup

source [file join [file dirname [info script]] top_padding.tcl]

# Move the read data registers to their SRAM data pins
source [file join [file dirname [info script]] top_read_registers.tcl]
