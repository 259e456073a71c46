# Global routing settings

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve track capacity per layer
# Keep more of M2 free, since it holds the cell rails and most pin access; the detailed router
# spends its time there.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
