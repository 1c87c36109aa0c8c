# ============================================================================
# fastroute.tcl
# Global-routing layers and capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries most pin access, so the global router leaves it the most
# room. This keeps the detailed router out of crowded Metal2 tiles.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
