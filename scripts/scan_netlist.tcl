# ============================================================================
# scan_netlist.tcl : logic netlist of the placed layout for simulation
# ============================================================================

read_db $::env(SCAN_LAYOUT)

# Bond pads, corners, I/O fillers, taps and antenna diodes have no model
# that a logic simulation needs.
set physical {}
foreach master [[ord::get_db_block] getMasters] {
  set type [$master getType]
  if {[string match COVER* $type] || [string match *SPACER $type]
      || [string match ENDCAP* $type]
      || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}
puts "Left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
