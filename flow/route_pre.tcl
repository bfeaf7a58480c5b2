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
# reserve stays, and the MBIST nets below leave room on TopMetal1.

# The MBIST sequencer's nets to the collars of all thirteen macros, and each
# collar's fail flag back to the register file, run the length of a macro
# column. On TopMetal1, the only vertical layer over the macros, they took
# tracks that the reserve leaves one to a gcell there, and the nets crossing
# the west column's macros filled them (layout run 75 ended global routing
# 11 tracks over the reserve at the macros' edges). Held below TopMetal1,
# they reach the channels through the column gap and the strips beside the
# array; each net is found from its first driver that is not a buffer or
# an inverter, so that the nets behind the placement repair's buffers come
# along, and the repairs' later buffers take the layers over.
proc mbist_origin {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $inst
    }
    set net [$input getNet]
  }
  utl::error FLW 786 "No driver found behind 64 buffers of net [$net getName]."
}

set mbist_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set origin [mbist_origin $net]
  if {$origin ne "NULL" && [regexp {^u_mbist|\.u_collar\.fail\$} [$origin getName]]} {
    lappend mbist_nets [$net getName]
  }
}
if {[llength $mbist_nets] == 0} {
  utl::error FLW 787 "No net of the MBIST sequencer or of a collar's fail flag found."
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(MBIST_TOP_LAYER) [get_nets $mbist_nets]
utl::info FLW 785 "[llength $mbist_nets] MBIST nets kept to $::env(MIN_ROUTING_LAYER) to $::env(MBIST_TOP_LAYER)."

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
