# ============================================================================
# timing_model.tcl : Liberty model of the chip at one corner
# ============================================================================

# Load one corner only. With several loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the board.
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
set layout build/flow/results/ihp-sg13g2/rishikesh_sync/eco
if {[info exists ::env(VIEWS_LAYOUT)]} { set layout $::env(VIEWS_LAYOUT) }
read_db $layout/6_final.odb
read_spef $::env(VIEWS_SPEF)

# Drop the driving cells from a copy of the functional constraints, or the
# model counts the board's driver into every arc.
set source [open $::env(VIEWS_SDC)]
set copy [open $::env(VIEWS_MODEL_SDC) w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name rishikesh_sync_$::env(VIEWS_CORNER) \
  -cell_name rishikesh_sync $::env(VIEWS_MODEL)
