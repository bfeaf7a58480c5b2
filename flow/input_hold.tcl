# ============================================================================
# input_hold.tcl : delay chains behind the tester's input pads
# ============================================================================

# In shift the tester's budgets count from the clk pad with a 0 ns minimum,
# while the tree reaches the registers 2.3 to 2.8 ns after the pad at the
# slow corner. Every input that a register samples in shift therefore gets
# five delay cells right behind its pad, about 2.9 ns at the slow corner and
# 1.4 ns at the fast one. The chains are kept from repair. rst_n needs none,
# since the tester holds it high in test mode.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set chain_length 5

set chain_ports [list scan_en fc_bcr fc_cal spi_mosi]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend chain_ports "hit_in\[$bit\]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_cells 0
foreach port $chain_ports {
  lassign [pad_core $port] pad_net pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($pad_y, [$core yMin]), [$core yMax])}]

  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set stem [string map {[ _ ] {}} $port]
  set net $pad_net
  for {set index 0} {$index < $chain_length} {incr index} {
    set cell [odb::dbInst_create $block $delay_master hold_delay_${stem}_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block hold_delay_${stem}_${index}_x]
    [$cell findITerm X] connect $net
    place_at $cell $x $y
    $cell setDoNotTouch 1
    incr chain_cells
  }

  # The scan enable tree's buffers are kept from repair too.
  foreach load $loads {
    set load_cell [$load getInst]
    set kept [$load_cell isDoNotTouch]
    $load_cell setDoNotTouch 0
    $load disconnect
    $load connect $net
    $load_cell setDoNotTouch $kept
  }
}

global_connect
utl::info FLW 720 "Input hold chains: $chain_cells delay cells behind [llength $chain_ports] pads."
