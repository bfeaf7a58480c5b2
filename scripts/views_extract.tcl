# ============================================================================
# views_extract.tcl : typical parasitics of the final layout
# ============================================================================

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
set def build/flow/results/ihp-sg13g2/rishikesh_sync/eco/6_final.def
if {[info exists ::env(VIEWS_DEF)]} { set def $::env(VIEWS_DEF) }
read_def $def

extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
