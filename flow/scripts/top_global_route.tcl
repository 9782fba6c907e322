# Top global route settings

source [file join [file dirname [info script]] top_padding.tcl]

# Reserve none of met1 to met3
# The top uses a fifth of its routing capacity, but the north channel is full
# of horizontal wires. The stock 20% reserve left an overflow of one track in
# about 20 cells there (runs/top_route.rst). With 10% the router still spent
# 18 rounds removing overflow, and those rounds moved the clock net to the
# clk pins of u_part0 and u_part1 off met3 and down through the SRAM row onto
# met1 and met2, 2.4 mm long, in runs r3 and r5. Without a reserve it needs 5.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0

# Keep clock nets on the upper layers, away from the SRAM pin access
set_routing_layers -signal met1-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
