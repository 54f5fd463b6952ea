# ----------------------------------------------------------------------------
# global_route.tcl : routing layers, capacity and padding
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cell_padding.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back per layer
# met1 carries the cell pins and met2 the pin escapes, so both keep a larger
# reserve; the upper layers carry the long nets and the clock trunk
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
