# Top power grid

# Connect cells, partitions and SRAMs to VDD and VSS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|VDD)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|VSS)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground

# Connect the SRAM pin drivers too, which are don't-touch
# Global connection skips don't-touch cells, which left the supply pins of all
# 109 clkinv_16 cells beside the SRAM pins unconnected in the first build with
# them (sign-off grid check, 436 pins).
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 straps in the top logic, met5 straps across the die
# The met5 straps reach the die's west and east edges, where the supply feeds
# each strap at both ends (pins in top_pdn_pins.tcl).
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partitions: met5 straps onto their met4 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells corr_part \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

# SRAMs: met5 straps onto the met4 bars of their vccd1 and vssd1 rings
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
