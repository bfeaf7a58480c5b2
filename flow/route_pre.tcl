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

# TopMetal1's reserve is taken in whole tracks, and global routing counts
# two of them in a gcell of 7.2 um (the layer's line-to-via pitch, 3.21 um,
# though three of its 2.28 um tracks fit): 15% takes 40% of the layer and
# leaves gcells of capacity one over the macros, where it is the only
# vertical layer and where layout run 75 ended global routing over its
# reserve. Without it (commit d4e4be7, layout run 76) global routing ended
# with no overflow, but ECO 1's detailed routing on that base began with
# 110 violations on TopMetal1 where it had begun with 37 on run 75, and
# moved 185 nets, over the 150 that a metal-only change may move. Held on
# one gcell column in three instead (layout run 77), it closed global
# routing, but ECO 1 on that base changed 163 start nets against 87. The
# reserve stays until the base leaves room on TopMetal1 in another way.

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
