# Top supply pins

# Keep only the ends of each met5 strap as supply pins
# The grid writes every met5 strap as a pin along its whole length, which
# tells the chip that it may feed a strap anywhere and makes the static IR
# analysis feed every strap along its length. The chip's core ring feeds the
# straps at the die's west and east edges only, so the pins are the strap ends.
set block [ord::get_db_block]
set die [$block getDieArea]
set stub [ord::microns_to_dbu 1.6]
set pin_layer [[ord::get_db_tech] findLayer met5]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 901 "top_pdn_pins: no supply net or pin $net_name"
  }

  # Remove the pins that the grid wrote
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Add a pin at each end of every strap that reaches the die edge
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} {
        continue
      }
      set x1 [$wire xMin]
      set x2 [$wire xMax]
      set y1 [$wire yMin]
      set y2 [$wire yMax]
      if {$x1 == [$die xMin]} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $pin_layer $x1 $y1 [expr {$x1 + $stub}] $y2
        $bpin setPlacementStatus FIRM
        incr ends
      }
      if {$x2 == [$die xMax]} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $pin_layer [expr {$x2 - $stub}] $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    utl::error FLW 902 "top_pdn_pins: no met5 strap of $net_name reaches the die edge"
  }
  puts "top_pdn_pins: $net_name has $ends pins at the strap ends"
}
