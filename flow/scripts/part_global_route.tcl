# Global route settings

source $::env(HOOKS_DIR)/cell_padding.tcl

# Keep met1 and met2 for pin access and move long wires up
# The first global route reserved 60% of met1 and 45% of met2 and overflowed
# on met3 and met4. The second reserved 30% on both and routed without
# overflow, but detailed routing then left 13,710 shorts and 5,155 spacing
# faults on met1 against 71 and 186 on met3, with met3 and met4 only 42% used.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
