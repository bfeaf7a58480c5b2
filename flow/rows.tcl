# ============================================================================
# rows.tcl : placement rows cut around macros and the keep-out
# ============================================================================

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows inside the keep-out are cut back to its east edge, so that no rail
# or cell lands there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set keepout NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    set keepout $box
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$keepout yMax] || [$box yMax] <= [$keepout yMin] ||
      [$box xMin] >= [$keepout xMax] || [$box xMax] <= [$keepout xMin]} {
    continue
  }
  set site    [$row getSite]
  set spacing [$row getSpacing]
  set start   [expr {[$keepout xMax] + ($spacing - ([$keepout xMax] - [$box xMin]) % $spacing) % $spacing}]
  set count   [expr {([$box xMax] - $start) / $spacing}]
  set name    [$row getName]
  set orient  [$row getOrient]
  set y       [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $spacing
  }
}
