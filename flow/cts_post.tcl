# ============================================================================
# cts_post.tcl : port budgets on the built tree, then repair
# ============================================================================

source [file join [file dirname [info script]] cts_balance.tcl]

# Port budgets given against the mean clock arrival at the registers
# (at_mean_arrival of the sign-off's sdc.tcl) take their reference pin only
# once the tree exists. The SDC is read again with the tree marked as built
# before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# DEF of the tree for the clock-tree report
write_def $::env(RESULTS_DIR)/4_cts.def
