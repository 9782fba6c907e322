# Scan chains

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set exclude_pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*reset_sync*"}]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# Return a pin's net, made first if the pin has none
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set name "scan_[$inst getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a tie or buffer whose outputs no longer reach anything
proc remove_if_dead {inst} {
    if {![regexp {__(conb|buf)_} [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_if_dead [$iterm getInst] }
        }
    }
}

# Collect the scan flops by location
# Synchronizer stages hold their own value in shift and stay out of the chains.
set flops {}
set held 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match $exclude_pattern [$inst getName]]} {
        [$inst findITerm SCD] connect [pin_net [$inst findITerm Q]]
        incr held
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}

# Split the core into one column per chain with equal flop counts
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $column]} continue

    # Order the column up its west half and down its east half, row band by row band
    set xs [lsort -integer [lmap flop $column { lindex $flop 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach flop $column {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        if {$x < $middle} {
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list 0 $row $along $inst]
        } else {
            set along [expr {$row % 2 ? $x : -$x}]
            lappend keyed [list 1 [expr {-$row}] $along $inst]
        }
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]

    # Drive the first flop from scan_in and drop the unused input buffer
    set port [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $head
    }
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
            remove_if_dead $buffer
        }
    }

    # Stitch each flop's Q to the next flop's SCD
    set previous $head
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net [$inst findITerm Q]]
    }

    # Drive scan_out from the last flop in place of the constant
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tail [$scan_out getNet]
    set driver NULL
    if {$tail ne "NULL"} {
        foreach iterm [$tail getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "NULL" && [string match *__buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $previous
        if {$constant ne "NULL"} {
            foreach iterm [$constant getITerms] {
                if {[$iterm isOutputSignal]} { remove_if_dead [$iterm getInst] }
            }
        }
    } else {
        if {$tail ne "NULL"} { $scan_out disconnect }
        $scan_out connect $previous
        if {$driver ne "NULL"} { remove_if_dead $driver }
    }

    puts $report "chain $port: [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    puts "Scan: chain $port holds [llength $ordered] flops"
}
close $report
puts "Scan: $held synchronizer flops held out of the chains"

# Connect the supplies of new cells
global_connect
