# Extraction with the kit's rules

# Extract the block as sign-off does and write the SPEF
# OpenRCX takes the kit's calibre rules for the corner (max, nom or min) and
# the kit's resistance per cut, which the technology LEF leaves out. The
# database's names hold '/' in a flat netlist, so the SPEF then takes '|' as
# its divider, as sign-off's does. Extraction drops the router's patches, so
# write any LEF or DEF before it.
proc kit_extraction {rules spef} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    file mkdir [file dirname $spef]
    write_spef $spef.raw
    set flat 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first / [$inst getName]] >= 0} { set flat 1; break }
    }
    if {$flat} {
        exec sed {0,/^\*DIVIDER \/$/s//*DIVIDER |/} $spef.raw > $spef
        file delete $spef.raw
    } else {
        file rename -force $spef.raw $spef
    }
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
