# Global route settings

source $::env(HOOKS_DIR)/cell_padding.tcl

# Reserve more of the lower layers, which the cell pins and rails crowd
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
