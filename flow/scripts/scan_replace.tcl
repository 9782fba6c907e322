# Scan flops

# Swap every flop for its scan twin
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# Tie every scan enable to scan_en
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
