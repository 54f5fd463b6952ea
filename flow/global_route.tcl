# ----------------------------------------------------------------------------
# global_route.tcl : routing layers, capacity and padding
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cell_padding.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back per layer
# met1 and met2 keep some reserve for pin access. A reserve of 35% on met2
# overflowed the vertical edges of the channels between the south SRAMs,
# which hold no cells and so need no pin escapes, and 45% on met1 the
# horizontal edges at the die centre
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
