# ============================================================================
# route_layers.tcl : signal layers and global-route capacity
# ============================================================================

# TopMetal2 carries only the power grid and the pad ring.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A moderate reduction at floorplan and placement; the placer reads it too,
# and stronger values swell the cells.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
