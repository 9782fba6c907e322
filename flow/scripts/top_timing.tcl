# Top timing report of one stage and one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 3_place.sdc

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

# Measure how far each SRAM read port's data registers sit from its data pins
set distances [open $stem.sram_registers.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach port {dout0 dout1} {
    set worst 0.0
    set registers 0
    foreach iterm [$inst getITerms] {
      if { ![string match "$port\\\[*" [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      set pin [$iterm getBBox]
      foreach sink [$net getITerms] {
        if { [$sink isOutputSignal] || [[$sink getInst] getMaster] == [$inst getMaster] } {
          continue
        }
        set box [[$sink getInst] getBBox]
        set dx [expr { ([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 }]
        set dy [expr { ([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0 }]
        set distance [ord::dbu_to_microns [expr { round(abs($dx) + abs($dy)) }]]
        set worst [expr { max($worst, $distance) }]
        incr registers
      }
    }
    puts $distances [format "%-24s %-5s %3d loads, farthest %.0f um" [$inst getName] $port $registers $worst]
    puts [format "top_timing: %s %s farthest load %.0f um" [$inst getName] $port $worst]
  }
}
close $distances
