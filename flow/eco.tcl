# ============================================================================
# eco.tcl : last repair on sign-off parasitics, then routing again
# ============================================================================

# The routed layout is timed once by sign-off, and this stage repairs what
# that run still shows, on the same extracted wires: slew, load, setup and
# hold in the functional constraints, and hold into scan inputs in shift. Only the
# touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set timing $::env(ECO_SIGNOFF)/timing

# ----------------------------------------------------------------------------
# Parasitics of sign-off
# ----------------------------------------------------------------------------

# Sign-off extracts the DEF, which holds no metal fill. Setup is repaired on
# the slow corner's wires with the fill added as grounded shapes, a bound on
# the floating fill's coupling, where that extraction is given; hold on
# sign-off's own wires at the fast corner.
set setup_spef $::env(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
if {[info exists ::env(ECO_FILL_PARASITICS)] && $::env(ECO_FILL_PARASITICS) ne ""} {
  set setup_spef $::env(ECO_FILL_PARASITICS)/fill_slow_1p08V_125C.spef
}
utl::info FLW 790 "Setup parasitics: $setup_spef"
read_spef -corner slow $setup_spef
read_spef -corner fast $::env(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

report_worst_slack -max
report_worst_slack -min

# The readout ports' two views, taken before anything changes
source [file join [file dirname [file normalize [info script]]] readout_window.tcl]
set readout_offsets [readout_view_offsets $timing]

# Only the plain fillers go. remove_fillers would take the decap cells too,
# which count as fillers in the kit's LEF.
set fillers [regexp -all -inline {\S+} $::env(FILL_CELLS)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------

# The scan enable tree is kept from the flow's repair, which would rebuild
# it deep. Here it is free, so that a branch over the slew limit is mended.
set enable_tree {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buf_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend enable_tree $inst
  }
}
# The wires of buffers added here have no parasitics until they are
# routed, so the weakest buffer is kept out: one drove 253 um of new wire
# at 1.03 ns on sign-off's extraction, over the data-net slew limit.
set_dont_use sg13g2_buf_1
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN) -verbose
foreach inst $enable_tree {
  $inst setDoNotTouch 1
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Readout window
# ----------------------------------------------------------------------------

readout_window_balance $block $readout_offsets $::env(ECO_READOUT_HOLD_FLOOR)

# ----------------------------------------------------------------------------
# Scan inputs short of hold in shift
# ----------------------------------------------------------------------------

# A scan input pin is read only while scan_en is high, so a delay cell in
# front of it changes no functional path. The pins come from sign-off's
# shift-mode hold slack at every corner, with the launching register in the
# last column.
set scan_margin $::env(ECO_SCAN_HOLD_MARGIN)
set short_pins {}
set short_data {}
foreach facts [glob $timing/shift/*/sta.tsv] {
  set input [open $facts]
  while {[gets $input line] >= 0} {
    lassign [split $line \t] kind side check - slack endpoint startpoint
    if {$kind eq "slack" && $side eq "min" && $check eq "hold" && $slack < $scan_margin} {
      if {[string match */SCD $endpoint]} {
        lappend short_pins $endpoint
      } elseif {[string match */* $startpoint] && [string match */D $endpoint]} {
        lappend short_data $endpoint
      } else {
        utl::warn FLW 791 "Shift hold of $endpoint is $slack ns, not on a scan input."
      }
    }
  }
  close $input
}
set short_pins [lsort -unique $short_pins]

# A data input short of hold in shift from a register, such as a
# synchronizer's first stage behind the SPI domain, gets a delay cell too
# where its functional setup slack can carry one. Data inputs behind the
# ports keep their chains, which set the hit inputs' sampling offsets.
set setup_floor $::env(ECO_SHIFT_DATA_SETUP_FLOOR)
foreach endpoint [lsort -unique $short_data] {
  set ends [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]
  if {[llength $ends] && [get_property [lindex $ends 0] slack] > $setup_floor} {
    lappend short_pins $endpoint
  } else {
    utl::warn FLW 793 "Shift hold of $endpoint is short, and its setup slack cannot carry a delay cell."
  }
}

array set cell_of {}
foreach inst [$block getInsts] {
  set cell_of([string map {\\ {}} [$inst getName]]) $inst
}

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set index 0
foreach endpoint $short_pins {
  set cell $cell_of([file dirname $endpoint])
  set pin  [$cell findITerm [file tail $endpoint]]
  set net  [$pin getNet]
  set delay [odb::dbInst_create $block $delay_master eco_scan_hold_$index]
  set delayed [odb::dbNet_create $block eco_scan_hold_${index}_x]
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $pin connect $delayed
  $delay setLocation {*}[$cell getLocation]
  $delay setPlacementStatus PLACED
  incr index
}
utl::info FLW 792 "Delay cells before $index scan and data inputs."

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1

# Antenna repair adds diodes only where the new wires need them.
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
