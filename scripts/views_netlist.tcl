# ============================================================================
# views_netlist.tcl : supply netlist linked against the cell abstracts
# ============================================================================

foreach lef $::env(VIEWS_TECH_LEFS) { read_lef $lef }
read_verilog $::env(VIEWS_NETLIST)
link_design rishikesh_sync

set instances 0
set open {}
set supplies [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      dict incr supplies [[$iterm getNet] getName]
    }
  }
}
puts "VIEWS instances $instances"
puts "VIEWS supply_nets [lsort [dict keys $supplies]]"
puts "VIEWS open_supply_pins [llength $open] [lrange $open 0 9]"
puts "VIEWS done"
