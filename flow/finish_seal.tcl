# ============================================================================
# finish_seal.tcl : seal ring around the die for the GDS merge
# ============================================================================

# The kit's own seal-ring cell is drawn by its KLayout script to the size of
# the die, and the GDS merge places it at the origin (SEAL_GDS).
set die [[ord::get_db_block] getDieArea]
set kit_klayout [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout]

set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout
exec klayout -n sg13g2 -zz -r [file join $kit_klayout tech scripts sealring.py] \
  -rd width=[ord::dbu_to_microns [$die dx]] \
  -rd height=[ord::dbu_to_microns [$die dy]] \
  -rd output=$::env(SEAL_GDS) 2>@1
utl::info FLW 781 "Seal ring written to $::env(SEAL_GDS)."
