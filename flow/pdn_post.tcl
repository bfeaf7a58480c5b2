# ============================================================================
# pdn_post.tcl : late VDD pad straps, bond-pad vias removed
# ============================================================================

# ----------------------------------------------------------------------------
# VDD straps onto the north and south ring sides
# ----------------------------------------------------------------------------

set ::pad_strap_stage post
source [file join [file dirname [info script]] pad_straps.tcl]

# ----------------------------------------------------------------------------
# Vias on the supply bond pads
# ----------------------------------------------------------------------------

# The grid of existing wires also joins TopMetal1 and TopMetal2 inside the
# supply bond pads, which carry their own cuts; those extra vias go.
set block [ord::get_db_block]
set die   [$block getDieArea]
set band  [ord::microns_to_dbu [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]]

set removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$die xMin] + $band || $x > [$die xMax] - $band ||
          $y < [$die yMin] + $band || $y > [$die yMax] - $band} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 741 "Removed $removed vias from the supply bond pads."
