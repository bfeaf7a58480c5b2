# ============================================================================
# input_hold.tcl : delay chains behind the tester's input pads
# ============================================================================

# In shift the tester's budgets count from the clk pad with a 0 ns minimum,
# while the tree reaches the registers 2.3 to 2.8 ns after the pad at the
# slow corner. Every input that a register samples in shift therefore gets
# a chain of delay cells right behind its pad, about 0.9 ns each at the slow
# corner and 0.3 ns at the fast one. A hit input gets five, since its pad to
# sampler bound is 6 ns, and the others six. The chains are kept from
# repair. rst_n needs none, since the tester holds it high in test mode.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

set chain_ports [list scan_en fc_bcr fc_cal spi_mosi]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend chain_ports "hit_in\[$bit\]"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Buffers and inverters that synthesis left between a pad and the cells it
# feeds, and those cells, found forward from the pad's net
proc pad_followers {net} {
  set followers {}
  set ends {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
        lappend followers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend ends $inst
      }
    }
  }
  return [list $followers $ends]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain, and any buffers between its pad and the cells it feeds, join
# those cells' guide and start beside them, since a guide's box keeps every
# other cell out. A hit input's samplers stand at its pad. The scan enable
# chain, whose tree belongs to no guide, starts at its pad's edge of the
# core.
set chain_cells 0
set moved_cells 0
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

  lassign [pad_followers $pad_net] followers ends
  set guide [common_guide $ends]
  if {$guide eq "NULL" && [string match hit_in* $port]} {
    utl::error FLW 722 "No sampler guide found behind the pad of $port."
  }
  if {$guide ne "NULL"} {
    foreach cell $ends {
      if {[$cell getGroup] eq $guide} {
        lassign [$cell getLocation] x y
        break
      }
    }
    foreach cell $followers {
      if {[$cell getGroup] ne $guide} {
        if {[$cell getGroup] ne "NULL"} {
          [$cell getGroup] removeInst $cell
        }
        $guide addInst $cell
        place_at $cell $x $y
        incr moved_cells
      }
    }
  }

  set stem [string map {[ _ ] {}} $port]
  set chain_length [expr {[string match hit_in* $port] ? 5 : 6}]
  set net $pad_net
  for {set index 0} {$index < $chain_length} {incr index} {
    set cell [odb::dbInst_create $block $delay_master hold_delay_${stem}_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block hold_delay_${stem}_${index}_x]
    [$cell findITerm X] connect $net
    place_at $cell $x $y
    $cell setDoNotTouch 1
    if {$guide ne "NULL"} {
      $guide addInst $cell
    }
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
utl::info FLW 720 "Input hold chains: $chain_cells delay cells behind [llength $chain_ports] pads,\
  $moved_cells buffers moved beside the cells they feed."
