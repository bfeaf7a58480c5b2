# ============================================================================
# route_pre.tcl : signal layers and capacity for global routing
# ============================================================================

# TopMetal2 carries only the power grid and the pad ring.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 keep 30% back for pin access, the layers above 15%.
# Holding back 65% and 50% of the two, as on other IHP blocks, quadrupled
# the overflow in the corridor beside the keep-out.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Each port net joins its bond pad to the pad cell by abutment. Global
# routing would still lead it across the pad cells, where no track is free,
# and count every such net as overflow. The nets are special, and so left
# alone by both routers, until the final step makes them plain again.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    $net setSpecial
  }
}
