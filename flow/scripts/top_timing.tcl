# Top timing report of one stage and one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Read the stage database with the project SDC, not the stage's copy of it,
# because the copy holds the derates of the corner that synthesis saw
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
if { ![string match {[123]_*} $::env(TOP_STAGE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set report_dir $::env(TOP_REPORT_DIR)
file mkdir $report_dir
set stem $report_dir/$::env(TOP_STAGE)_$corner

# Estimate the wires from the placement
estimate_parasitics -placement

# Summaries
set summary [open $stem.summary w]
foreach {label value} [list \
  "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3] \
  "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3] \
  "hold TNS" [sta::format_time [sta::total_negative_slack_cmd min] 3]] {
  puts $summary "$label $value"
  puts "top_timing: $corner $label $value ns"
}
close $summary

# Worst paths by group, then the paths through the partitions and SRAMs
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stem.hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_part*}]] \
  -group_path_count 10 -digits 3 > $stem.partition_setup.rpt
report_checks -path_delay max -through [get_pins -hierarchical */u_sram/dout*] \
  -group_path_count 10 -digits 3 > $stem.sram_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.drv.rpt
puts "top_timing: reports in $report_dir"

# Worst setup and hold slack of each partition port group
set ports [open $stem.partition_ports.rpt w]
puts $ports "instance group        setup     hold"
foreach partition [get_cells {u_part*}] {
  set name [get_full_name $partition]
  foreach group {snap_in snap_out sample epoch cfg meas tbl_gps tbl_bds tbl_sec} {
    set pins [get_pins -quiet $name/${group}_*]
    if { [llength $pins] == 0 } {
      continue
    }
    set line [format "%-8s %-9s" $name $group]
    foreach delay {max min} {
      set path [find_timing_paths -through $pins -path_delay $delay]
      if { [llength $path] == 0 } {
        append line "        -"
        continue
      }
      append line [format " %8.3f" [get_property $path slack]]
    }
    puts $ports $line
  }
}
close $ports

# Measure how far each SRAM read port's data registers sit from its data pins
# Repair buffers on the way are passed, so the distance is to the register.
set block [ord::get_db_block]
set distances [open $stem.sram_registers.rpt w]
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach port {dout0 dout1} {
    set worst 0.0
    set registers 0
    foreach iterm [$inst getITerms] {
      if { ![string match "$port\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [$iterm getBBox]
      set source [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach endpoint [get_fanout -from $source -endpoints_only -flat] {
        set sink [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        set box [$sink getBBox]
        set dx [expr { ([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 }]
        set dy [expr { ([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0 }]
        set distance [ord::dbu_to_microns [expr { round(abs($dx) + abs($dy)) }]]
        set worst [expr { max($worst, $distance) }]
        incr registers
      }
    }
    puts $distances [format "%-24s %-5s %3d registers, farthest %.0f um" [$inst getName] $port $registers $worst]
    puts [format "top_timing: %s %s farthest register %.0f um" [$inst getName] $port $worst]
  }
}
close $distances
