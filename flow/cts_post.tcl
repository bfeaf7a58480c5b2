# ============================================================================
# cts_post.tcl : port budgets on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Falling-edge SPI registers
# ----------------------------------------------------------------------------

# The spi_sclk and clk pads pass a falling edge about 0.6 ns later than a
# rising one at the slow corner, so a falling-edge register at a leaf of the
# SPI tree came 0.7 ns after the tree's other registers (u_spi.miso_bit,
# layout run 69). Its inverter takes the tree's root beside the multiplexer
# instead, which takes the tree's four stages off that branch.
set block    [ord::get_db_block]
set spi_root [$block findNet clock_spi]
set moved    0
set left     {}
if {$spi_root ne "NULL"} {
  set spi_mux [$block findInst u_spi_clk_mux.u_cell]
  lassign [$spi_mux getLocation] mux_x mux_y
  foreach net [$block getNets] {
    if {![string match *clock_spi [$net getName]] || $net eq $spi_root} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clkbuf_* [$inst getName]]
          || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect $spi_root
      $inst setLocation $mux_x $mux_y
      $inst setPlacementStatus PLACED
      lappend left $net
      incr moved
    }
  }
}
utl::info FLW 775 "$moved falling-edge SPI register inverters moved to the SPI tree's root."

# A tree cell whose only load was such an inverter now drives nothing, and
# goes, up to the first cell that still has loads.
set removed 0
while {[llength $left]} {
  set net  [lindex $left 0]
  set left [lrange $left 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 776 "$removed SPI tree cells left without loads removed."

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

source [file join [file dirname [info script]] slew_limit.tcl]
repair_design_helper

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
