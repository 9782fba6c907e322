# Global route settings

source $::env(HOOKS_DIR)/cell_padding.tcl

# Reserve a little more of met1 and met2 for pin access
# The cells' pins are on li1 and the rails already block their own tracks, so
# met1 keeps most of its capacity. The first run reserved 60% of met1 and 45%
# of met2 and overflowed in 155 small regions with two thirds of all capacity
# still free.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
