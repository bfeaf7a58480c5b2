# ============================================================================
# floorplan_post.tcl : south-west keep-out and scan flop swap
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The south-west corner of the core, 250 um square, is held free for the
# radiation and process monitor: no cells, no macros and no power grid.
# Obstructions on every metal keep the grid out as well as the router.
set keepout_size [ord::microns_to_dbu 250]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [expr {$x0 + $keepout_size}]
set y1 [expr {$y0 + $keepout_size}]

create_blockage -region [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
