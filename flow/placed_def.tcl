# ============================================================================
# placed_def.tcl : placed layout as DEF for the sign-off checks
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
