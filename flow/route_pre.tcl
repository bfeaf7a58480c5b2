# ============================================================================
# route_pre.tcl : signal layers and capacity for global routing
# ============================================================================

# TopMetal2 carries only the power grid and the pad ring.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 keep 30% back for pin access, Metal4 and Metal5 15%.
# Holding back 65% and 50% of the two, as on other IHP blocks, quadrupled
# the overflow in the corridor beside the keep-out.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 keeps nothing back. No cell or macro pin lies on it, and a
# gcell of 7.2 um holds two or three of its 2.28 um tracks, so a reserve can
# only be taken in whole tracks: 15% took 40% of the layer (126,205 tracks
# down to 75,156 in global routing's resource table) and left gcells of
# capacity one over the macros, where it is the only vertical layer. Nine
# of the eleven gcells where layout run 75 ended over its reserve were such
# single tracks at the macros' edges; with the whole layer, run 75's tree
# database ends global routing one track over (Metal3, a channel's mouth),
# and detailed routing ends without a violation.
set_global_routing_layer_adjustment TopMetal1 0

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
