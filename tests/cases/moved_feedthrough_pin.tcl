# Moved feedthrough pin

# Move one east pin 10 um down, out of line with its west partner
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {snap_out_data[5]}] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - 10.0}]
place_pin -pin_name {snap_out_data[5]} -layer met3 -location [list $x $y] -pin_size {1.2 0.3} -force_to_die_boundary

# Move one table pin from the south edge to the north edge
place_pin -pin_name {tbl_gps_req} -layer met2 -location [list 100.0 [expr {double([[$block getDieArea] yMax]) / $dbu}]] -pin_size {0.3 1.2} -force_to_die_boundary
