# ============================================================================
# pdn_post.tcl : late VDD pad straps, vias inside the pads removed
# ============================================================================

# ----------------------------------------------------------------------------
# VDD straps onto the north and south ring sides
# ----------------------------------------------------------------------------

set ::pad_strap_stage post
source [file join [file dirname [info script]] pad_straps.tcl]

# ----------------------------------------------------------------------------
# Vias inside the supply pads and bond pads
# ----------------------------------------------------------------------------

# The grid of existing wires joins TopMetal1 and TopMetal2 wherever two
# shapes of one supply overlap, the pins of the pad cells and bond pads
# included. Where a cell's own pin shapes of that supply overlap on both
# layers of a via, the cell joins them with cuts of its own (the VDD pad's
# core-side pin, and the whole bond pad), and a second array of cuts on
# another pitch over them breaks the kit's TopVia2 width and space rules
# (TV2.a, TV2.b). Those vias go. A via that joins a strap of this flow to a
# pin stays: the VSS pads' core-side pin is on TopMetal1 alone, and the
# TopMetal2 strap above its landing reaches it only through the grid's cuts.
set block [ord::get_db_block]

# Pin shapes of a cell on one layer for one net, in the die's coordinates
proc pin_rects {inst net layer_name} {
  set rects {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $rects
}

proc covered {rects x0 y0 x1 y1} {
  foreach rect $rects {
    lassign $rect a b c d
    if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "PAD*" [$master getType]] || [$master getType] eq "COVER"} {
    lappend cells $inst
  }
}

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top    [[$via getTopLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach inst $cells {
        set bbox [$inst getBBox]
        if {$x0 < [$bbox xMin] || $x1 > [$bbox xMax] || $y0 < [$bbox yMin] || $y1 > [$bbox yMax]} {
          continue
        }
        if {[covered [pin_rects $inst $net $bottom] $x0 $y0 $x1 $y1] &&
            [covered [pin_rects $inst $net $top] $x0 $y0 $x1 $y1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 741 "Removed $removed vias inside the supply pads and bond pads."
