# ============================================================================
# join_guides.tcl : guide membership follows the cells' places
# ============================================================================

# Legalisation forces every member of a guide into its boxes and every other
# cell out of them, hundreds of microns at times: repair and clock buffers
# join no group, and the placer leaves some members outside their box. So
# each placed cell joins the guide whose box it stands in, and a member that
# stands outside every box leaves its guide.
set block [ord::get_db_block]

set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set joined 0
set left 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set home NULL
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $group
      break
    }
  }
  set current [$inst getGroup]
  if {$current eq $home} {
    continue
  }
  if {$current ne "NULL"} {
    $current removeInst $inst
    incr left
  }
  if {$home ne "NULL"} {
    $home addInst $inst
    incr joined
  }
}
utl::info FLW 751 "$joined cells joined the guide they stand in, $left left one."
