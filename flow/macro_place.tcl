# ============================================================================
# macro_place.tcl : histogram array and derandomizer macro placement
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Array geometry
# ----------------------------------------------------------------------------

# Rows of macros pair up around a logic channel with both pin edges facing
# it; the backs of neighbouring pairs leave room for supply straps.
set channel      $::env(MACRO_CHANNEL)
set back_gap     20.0
set north_strip  180.0
set edge_margin  20.0

# The array is a wall to vertical wires below TopMetal1, so every net between
# the south strip and the channels climbs through the gap between the
# columns, which also holds the clock trunk, or past the array's ends. The
# gap is 110 um wide. The array stands 80 um clear of the keep-out beyond
# its halo, both east and north of it, so that a band across the whole
# core joins the south strip to the west front ends and the channels' west
# ends; with the bottom row beside the keep-out, their wires had only a
# street between the two.
set column_gap      110.0
set keepout_size    250.0
set keepout_clear   80.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set south_strip [expr {$keepout_size + $keepout_clear + $halo_y}]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macros by instance name
# ----------------------------------------------------------------------------

array set engine_macro {}
set derandomizer NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_hist\\?\[(\d+)\\?\][./]u_hist[./]} $name -> engine]} {
    set engine_macro($engine) $inst
  } elseif {[regexp {^u_derand[./]} $name]} {
    set derandomizer $inst
  }
}
if {[array size engine_macro] != 12 || $derandomizer eq "NULL"} {
  utl::error FLW 721 "Expected 12 engine macros and the derandomizer macro."
}

set master [$derandomizer getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Histogram array, south-east
# ----------------------------------------------------------------------------

# Engines 0 to 5 fill the west column and 6 to 11 the east column, bottom to
# top. Even rows are mirrored (MX) so that their pins, on the long bottom
# edge in R0, face the channel above them.
set west_x [snap [expr {$core_x0 + $keepout_size + $keepout_clear + $halo_x}] $core_x0 $site_width]
set east_x [snap [expr {$west_x + $width + $column_gap}] $core_x0 $site_width]

set y [expr {$core_y0 + $south_strip}]
for {set row 0} {$row < 6} {incr row} {
  set row_y [snap $y $core_y0 $row_height]
  set orientation [expr {$row % 2 == 0 ? "MX" : "R0"}]
  place_fixed $engine_macro($row) $west_x $row_y $orientation
  place_fixed $engine_macro([expr {$row + 6}]) $east_x $row_y $orientation
  set y [expr {$row_y + $height + ($row % 2 == 0 ? $channel : $back_gap)}]
}

# ----------------------------------------------------------------------------
# Derandomizer, north-east
# ----------------------------------------------------------------------------

# Pins face south, towards the packer and the output port; the north front
# end keeps its strip above it.
set x [snap [expr {$core_x1 - $edge_margin - $width}] $core_x0 $site_width]
set y [snap [expr {$core_y1 - $north_strip - $height}] $core_y0 $row_height]
place_fixed $derandomizer $x $y R0
