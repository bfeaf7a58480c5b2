# ============================================================================
# decap.tcl : decoupling cells in the busiest free space
# ============================================================================

# The kit's decap cells break M1.b when they go in as fillers after routing,
# so they are placed here, before detailed routing. They take the middle 56%
# of each free gap in the engines' channels, the front-end strips, the south
# control strip and around the clock root, where the power virus draws most.
# The rest and two sites at each end of a gap stay free for the repair after
# routing and the last repair. At half of each gap, the spare cells and the
# slew repair's buffers left 767.7 pF (layout run 73), under the 800 pF that
# the grid is planned with.

set block [ord::get_db_block]
set db    [ord::get_db]

set decap_master [$db findMaster sg13g2_decap_8]
set decap_width  [$decap_master getWidth]
set decap_pf     0.0355
set gap_margin   2
set gap_share    0.56

# ----------------------------------------------------------------------------
# Target areas
# ----------------------------------------------------------------------------

# The placement guides leave their boxes on the block, since the guides
# themselves go before the clock tree.
set ::decap_boxes {}
set names {control}
for {set index 0} {$index < 12} {incr index} {
  lappend names engine_$index
}
for {set index 0} {$index < 48} {incr index} {
  lappend names front_end_$index
}
foreach name $names {
  set property [odb::dbStringProperty_find $block guide_$name]
  if {$property eq "NULL"} {
    utl::error FLW 800 "No placement guide box for $name."
  }
  lappend ::decap_boxes [lmap value [$property getValue] {ord::microns_to_dbu $value}]
}

# Clock root: from the clk pad's inner edge up to the first trunk buffer,
# 100 um to each side.
set pad  [$block findInst u_pad_clk.u_cell]
set root [$block findInst trunk_clock_buf_0]
if {$pad eq "NULL" || $root eq "NULL"} {
  utl::error FLW 801 "The clk pad or the first trunk buffer is missing."
}
set reach [ord::microns_to_dbu 100]
set pad_box  [$pad getBBox]
set root_box [$root getBBox]
lappend ::decap_boxes [list \
  [expr {min([$pad_box xMin], [$root_box xMin]) - $reach}] [$pad_box yMax] \
  [expr {max([$pad_box xMax], [$root_box xMax]) + $reach}] [expr {[$root_box yMax] + $reach}]]

proc in_boxes {x y} {
  foreach box $::decap_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Free gaps in the rows
# ----------------------------------------------------------------------------

# Macros with their halo and the hard blockages close whole stretches of
# rows.
array set taken {}
set closed {}
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isPlaced]} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set placed 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set y [$row_box yMin]

  set spans {}
  if {[info exists taken($y)]} {
    set spans $taken($y)
  }
  foreach box $closed {
    lassign $box x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > $y} {
      lappend spans [list $x0 $x1]
    }
  }

  # Gaps between the spans within the row, on the row's site grid
  set gaps {}
  set cursor $row_x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start stop
    if {$stop <= $row_x0 || $start >= $row_x1} {
      continue
    }
    lappend gaps [list $cursor [expr {min($start, $row_x1)}]]
    set cursor [expr {max($cursor, $stop)}]
  }
  lappend gaps [list $cursor $row_x1]

  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set first [expr {($gap_x0 - $row_x0 + $site_width - 1) / $site_width}]
    set last  [expr {($gap_x1 - $row_x0) / $site_width}]
    set sites [expr {$last - $first - 2 * $gap_margin}]
    set count [expr {int($sites * $gap_share * $site_width / $decap_width)}]
    if {$count <= 0 || ![in_boxes [expr {($gap_x0 + $gap_x1) / 2}] $y]} {
      continue
    }
    set spare [expr {($sites * $site_width - $count * $decap_width) / 2 / $site_width}]
    set x [expr {$row_x0 + ($first + $gap_margin + $spare) * $site_width}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $decap_master decap_$placed]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + $index * $decap_width}] $y
      $inst setPlacementStatus PLACED
      incr placed
    }
    lappend taken($y) [list $x [expr {$x + $count * $decap_width}]]
  }
}

global_connect
utl::info FLW 802 [format "Placed %d decap cells, %.1f pF between VDD and VSS." \
  $placed [expr {$placed * $decap_pf}]]
