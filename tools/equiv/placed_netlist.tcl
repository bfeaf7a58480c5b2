# ============================================================================
# placed_netlist.tcl : logic netlist of a placed layout
# ============================================================================

read_db $::env(EQUIV_LAYOUT)

# Physical-only cells
# Bond pads sit on the port nets with no function, so the checker would
# find them unpaired. Corners, fillers, taps and antenna diodes carry no
# logic either.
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

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
