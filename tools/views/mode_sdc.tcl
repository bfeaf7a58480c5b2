# ============================================================================
# mode_sdc.tcl : one mode's constraints on the final netlist
# ============================================================================

foreach library $::env(VIEWS_LIBS) { read_liberty $library }
set layout build/flow/results/ihp-sg13g2/rishikesh_sync/eco
if {[info exists ::env(VIEWS_LAYOUT)]} { set layout $::env(VIEWS_LAYOUT) }
read_db $layout/6_final.odb

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(VIEWS_MODE_SDC)
