# Read data registers beside the SRAM data pins

# The read data registers capture the SRAM word half a cycle after the falling
# edge, but global placement pulls them towards the partitions that they feed.
# Move each one next to its data pin, two rows clear of the macro: dout0 faces
# south into the channel under the SRAM, dout1 north into the channel above it.
# Detailed placement legalizes them, and the full cycle to the partition takes
# the long wire.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if { ![string match {dout[01]\[*} $port] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if { ![$sink isInputSignal] || ![[$register getMaster] isSequential] } {
        continue
      }
      set master [$register getMaster]
      if { [string match dout0* $port] } {
        set y [expr { [$macro yMin] - 2 * $row_height - [$master getHeight] }]
      } else {
        set y [expr { [$macro yMax] + 2 * $row_height }]
      }
      $register setLocation [expr { $x - [$master getWidth] / 2 }] $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "top_read_registers: $moved read data registers moved beside their data pins"
