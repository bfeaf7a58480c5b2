# ============================================================================
# write_views.tcl : netlists and LEF abstract of the chip
# ============================================================================

set layout build/flow/results/ihp-sg13g2/rishikesh_sync/eco
if {[info exists ::env(VIEWS_LAYOUT)]} { set layout $::env(VIEWS_LAYOUT) }
set out $::env(VIEWS_OUT)

read_db $layout/6_final.odb

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The logic netlist leaves out bond pads, corners, fillers and taps. It
# keeps the antenna diodes, whose pins load their nets in the parasitics.
# The supply netlist keeps every instance, for layout against schematic.
set physical {}
foreach master [[ord::get_db_block] getMasters] {
  set type [$master getType]
  if {[string match COVER* $type] || [string match *SPACER $type]
      || [string match ENDCAP* $type] || $type eq "CORE_WELLTAP"} {
    lappend physical [$master getName]
  }
}
puts "Left out of the logic netlist: [lsort $physical]"

write_verilog -remove_cells $physical $out/rishikesh_sync.v
write_verilog -include_pwr_gnd $out/rishikesh_sync.pg.v

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every routing layer is blocked over the die, because the chip is bonded
# and nothing is routed across it.
write_abstract_lef -bloat_occupied_layers $out/rishikesh_sync.lef
