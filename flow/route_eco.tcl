# ============================================================================
# route_eco.tcl : repair on extracted wires and incremental routing
# ============================================================================

# Nets that the router led round the crowded corridors come out slower than
# global routing foretold, so slew, setup and hold are repaired once more on
# the extracted wires, and the touched nets are routed again.

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The extraction gives each bond pad about 1.6 pF, its pin on six stacked
# metals each counted against the layer below, which no real pad has and
# sign-off's extraction does not give. The port nets are left out of the
# SPEF that is read, so that the repair does not chase the slow edges that
# this would put on them.
proc read_routed_parasitics {} {
  set extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
  set kept $::env(RESULTS_DIR)/5_2_route_eco_core.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $extracted

  set input [open $extracted]
  set output [open $kept w]
  set block_lines {}
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set block_lines [list $line]
      set keep 1
      continue
    }
    if {[llength $block_lines]} {
      lappend block_lines $line
      if {[string match {*bondpad_70x70*} $line]} {
        set keep 0
      }
      if {[string match {\*END*} $line]} {
        if {$keep} {
          puts $output [join $block_lines \n]
        }
        set block_lines {}
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  read_spef $kept
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Sign-off times the slow corner with the rules' maximum RC, about 12%
# above the nominal extraction read here, so setup, slew and load keep
# margins for it. Later rounds catch what the earlier ones' routing
# moved.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
set ::env(SLEW_MARGIN)        $::env(ROUTE_LIMIT_MARGIN)
set ::env(CAP_MARGIN)         $::env(ROUTE_LIMIT_MARGIN)
define_process_corner -ext_model_index 0 X

for {set round 0} {$round < 3} {incr round} {
  read_routed_parasitics
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}
