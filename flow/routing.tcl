# Routing layers and parasitics

# Signals on M2 to M7, clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# Wire and via resistance of the layers that remain
source $::layer_rc

# Estimate clock wires on M5, which is where the tree runs
set_wire_rc -clock -layer M5

# Keep room on the lower layers for pin access beside the rails
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
