# ============================================================================
# views_lef.tcl : chip abstract placed and reached by the router
# ============================================================================

foreach lef $::env(VIEWS_TECH_LEFS) { read_lef $lef }
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster rishikesh_sync]
if {$master eq "NULL"} { puts "VIEWS no_macro"; exit 1 }
set dbu [[ord::get_db] getDbuPerMicron]
puts "VIEWS size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"

# ----------------------------------------------------------------------------
# Pins and obstructions as read
# ----------------------------------------------------------------------------

foreach mterm [$master getMTerms] {
  puts "VIEWS pin [$mterm getName] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "VIEWS rect [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "VIEWS obstruction [[$box getTechLayer] getName]"
}

# ----------------------------------------------------------------------------
# One instance in a larger die
# ----------------------------------------------------------------------------

# Each signal pin is tied to a port of a wrapper, so that the detailed
# router looks for access points on it.
set ports {}
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set net "p_[regsub -all {[\[\]]} $name _]"
  lappend ports $net
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bits $bus $bit $net
  } else {
    dict set bits $name {} $net
  }
}
set connections {}
dict for {bus members} $bits {
  if {[dict exists $members {}]} {
    lappend connections ".$bus\([dict get $members {}]\)"
  } else {
    set order [lsort -integer -decreasing [dict keys $members]]
    lappend connections ".$bus\(\{[join [lmap bit $order {dict get $members $bit}] ,]\}\)"
  }
}
set wrapper [open $::env(VIEWS_WORK)/lef_wrapper.v w]
puts $wrapper "module views_top([join $ports ,]);"
foreach port $ports { puts $wrapper "  inout $port;" }
puts $wrapper "  rishikesh_sync u_chip ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $::env(VIEWS_WORK)/lef_wrapper.v
link_design views_top
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 400}] [expr {$height + 400}]] \
  -core_area [list 200 200 [expr {$width + 200}] [expr {$height + 200}]] -site CoreSite
set chip [[ord::get_db_block] findInst u_chip]
$chip setLocation [expr {200 * $dbu}] [expr {200 * $dbu}]
$chip setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-TopMetal2
pin_access

foreach iterm [$chip getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach group [$mpin getPinAccess] { incr count [llength $group] }
  }
  puts "VIEWS access [$mterm getName] $count"
}
puts "VIEWS done"
