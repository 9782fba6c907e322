# Top global route settings

source [file join [file dirname [info script]] top_padding.tcl]

# Reserve less of met1 to met3 than the floorplan's 20%
# The top uses a fifth of its routing capacity, but the stock reserve left an
# overflow of one track in about 20 cells of the north channel, above the west
# edge of u_gps_a and the east edge of u_sec (runs/top_route.rst).
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1

# Keep clock nets on the upper layers, away from the SRAM pin access
set_routing_layers -signal met1-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
