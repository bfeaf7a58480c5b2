# ============================================================================
# pad_straps.tcl : core supply pads wired to the supply ring
# ============================================================================

# Each core supply pad gets one strap into the ring, so the core draws its
# current from these pads alone. VDD leaves its pad on TopMetal2 and VSS on
# TopMetal1 (west and east: on TopMetal2 over a TopMetal1 landing), so that
# neither crosses the other ring on its own layer.
#
# The grid generator takes any earlier wire, of the same net too, as an
# obstruction and cuts its ring open round it. So the straps that land on a
# ring side of their own layer (VDD on the north and south sides, TopMetal2)
# are drawn after the grid, by pdn_post.tcl, and need no vias. The others
# are drawn before it and take their vias from the grid of existing wires
# in pdn.tcl. ::pad_strap_stage says which set this pass draws.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set ::layer(TopMetal1) [$tech findLayer TopMetal1]
set ::layer(TopMetal2) [$tech findLayer TopMetal2]
set strap_width [ord::microns_to_dbu 60.0]

# The kit's extra rules want a slit in any top metal wider than 30 um
# outside the pads (Slt.c), so each strap is drawn as stripes of at most
# 27 um with 6 um between them, clear of the wide-metal spacing.
set ::stripe_width [ord::microns_to_dbu 27.0]
set ::stripe_gap   [ord::microns_to_dbu 6.0]

# VDD is the outer ring and VSS the inner one; a strap ends at the inner
# edge of its own ring.
set reach(VDD) [ord::microns_to_dbu [expr {$::ring_offset + $::ring_width + $::ring_spacing}]]
set reach(VSS) [ord::microns_to_dbu $::ring_offset]
set clearance  [ord::microns_to_dbu $::ring_spacing]

proc pin_depth {master pin layer_name} {
  # Distance from the pad's outer edge to the core-most edge of the pin on
  # this layer, and from the outer edge to that shape's start.
  set top 0
  set bottom 0
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name && [$box yMax] > $top} {
        set top [$box yMax]
        set bottom [$box yMin]
      }
    }
  }
  return [list $bottom $top]
}

# A strap from a to b along its length, from low to high across it, in
# stripes
proc add_strap {net layer_name vertical_row a b low high} {
  set layer $::layer($layer_name)
  set wire  [odb::dbSWire_create $net ROUTED]
  set width [expr {$high - $low}]
  set count [expr {int(ceil(double($width + $::stripe_gap) / ($::stripe_width + $::stripe_gap)))}]
  set piece [expr {($width - ($count - 1) * $::stripe_gap) / $count}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set start [expr {$low + $stripe * ($piece + $::stripe_gap)}]
    set end   [expr {$stripe == $count - 1 ? $high : $start + $piece}]
    if {$vertical_row} {
      odb::dbSBox_create $wire $layer [expr {min($a,$b)}] $start [expr {max($a,$b)}] $end STRIPE
    } else {
      odb::dbSBox_create $wire $layer $start [expr {min($a,$b)}] $end [expr {max($a,$b)}] STRIPE
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_IOPad(Vdd|Vss)$} [$master getName] -> kind]} {
    continue
  }
  set net_name [string toupper $kind]
  set net [$block findNet $net_name]
  set box [$inst getBBox]

  # Side of the die, and the pad's outer edge and centre along the row.
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set vertical_row [expr {$side in {west east}}]
  set after_grid [expr {$net_name eq "VDD" && !$vertical_row}]
  if {$after_grid != ($::pad_strap_stage eq "post")} {
    continue
  }
  if {$vertical_row} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  if {$net_name eq "VDD"} {
    lassign [pin_depth $master vdd TopMetal2] pin_start pin_end
    set segments [list TopMetal2 $pin_start]
  } else {
    lassign [pin_depth $master vss TopMetal1] pin_start pin_end
    if {$vertical_row} {
      set segments [list TopMetal1 $pin_start TopMetal2 $pin_start]
    } else {
      set segments [list TopMetal1 $pin_start]
    }
  }

  foreach {layer_name start} $segments {
    # From the pin to the ring, or for a landing only over the pin.
    set landing [expr {[llength $segments] == 4 && $layer_name eq "TopMetal1"}]
    switch $side {
      west {
        set a [expr {[$box xMin] + $start}]
        set b [expr {$landing ? [$box xMin] + $pin_end : [$core xMin] - $reach($net_name)}]
      }
      east {
        set a [expr {[$box xMax] - $start}]
        set b [expr {$landing ? [$box xMax] - $pin_end : [$core xMax] + $reach($net_name)}]
      }
      south {
        set a [expr {[$box yMin] + $start}]
        set b [expr {$landing ? [$box yMin] + $pin_end : [$core yMin] - $reach($net_name)}]
      }
      north {
        set a [expr {[$box yMax] - $start}]
        set b [expr {$landing ? [$box yMax] - $pin_end : [$core yMax] + $reach($net_name)}]
      }
    }
    set half [expr {$strap_width / 2}]
    if {$vertical_row} {
      # A pad beside a corner keeps clear of the ring's TopMetal2 sides.
      set low  [expr {$centre - $half}]
      set high [expr {$centre + $half}]
      if {$layer_name eq "TopMetal2"} {
        set low  [expr {max($low, [$core yMin] - $reach($net_name) + $clearance)}]
        set high [expr {min($high, [$core yMax] + $reach($net_name) - $clearance)}]
      }
      add_strap $net $layer_name 1 $a $b $low $high
    } else {
      add_strap $net $layer_name 0 $a $b [expr {$centre - $half}] [expr {$centre + $half}]
    }
  }
}
