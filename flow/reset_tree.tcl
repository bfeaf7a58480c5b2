# ============================================================================
# reset_tree.tcl : planned buffer tree of the synchronized reset
# ============================================================================

# The synchronized reset reaches about 9,800 flops across the die within
# one clk period of its release. Left to placement and timing repair, it
# became a string of some forty buffers, 6.4 ns long at the slow corner.
# Here it is built once by location on the global placement, before
# legalisation: leaf buffers of up to eight flops within a short span, then
# levels of eight. Buffers and nets are kept from repair, which would
# otherwise string buffers along the longer nets.

set block [ord::get_db_block]
set db    [ord::get_db]

set reset_fanout 8
set reset_span   [ord::microns_to_dbu 80]
set reset_band   [ord::microns_to_dbu 40]
set reset_masters [list [$db findMaster sg13g2_buf_4] [$db findMaster sg13g2_buf_8] \
  [$db findMaster sg13g2_buf_16]]

# ----------------------------------------------------------------------------
# Root and loads
# ----------------------------------------------------------------------------

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The root is the test-mode multiplexer after the synchronizer's second
# stage, found forward through any buffers.
proc buffer_output {inst} {
  if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    return [[$inst findITerm X] getNet]
  }
  return NULL
}

set stage [$block findInst {u_rst_sync.sync_q\[1\]$_DFF_PN0_}]
if {$stage eq "NULL"} {
  utl::error FLW 734 "No second stage of the reset synchronizer."
}
# Repair may split the output into several buffered branches, one of them
# to the next flop's scan input, so every branch is followed.
set pending [list [[$stage findITerm Q] getNet]]
set root_net NULL
set seen {}
while {$root_net eq "NULL" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend seen [format %s/%s [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set root_net [[$inst findITerm X] getNet]
    } elseif {[buffer_output $inst] ne "NULL"} {
      lappend pending [buffer_output $inst]
    }
  }
}
if {$root_net eq "NULL"} {
  utl::error FLW 735 "No test-mode multiplexer after the reset synchronizer: $seen."
}

# Every pin that the root reaches through buffers; the buffers go.
set loads {}
set buffers_gone {}
set nets [list $root_net]
set removed 0
while {[llength $nets] > 0} {
  set nets [lassign $nets current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [buffer_output $inst]
    if {$output ne "NULL" && ![$inst isDoNotTouch]} {
      lappend nets $output
      lappend buffers_gone $inst
    } else {
      lappend loads $iterm
    }
  }
}
foreach load $loads {
  $load disconnect
}
foreach inst $buffers_gone {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  incr removed
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Loads in bands of 40 um, each band swept in turn from west to east and
# back, so that neighbours in the list are neighbours on the die.
proc sweep_order {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [cell_center [$iterm getInst]] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $iterm]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set loads [sweep_order $loads $reset_band]
set load_count [llength $loads]
set level 0
set reset_buffers {}
while {[llength $loads] > $reset_fanout} {
  set groups {}
  set group {}
  foreach load $loads {
    lassign [cell_center [$load getInst]] load_x load_y
    if {[llength $group] == $reset_fanout || ([llength $group] > 0 && $level == 0
        && abs($load_x - $first_x) + abs($load_y - $first_y) > $reset_span)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set first_x $load_x
      set first_y $load_y
    }
    lappend group $load
  }
  lappend groups $group

  set drivers {}
  set group_index 0
  foreach group $groups {
    set name reset_buf_${level}_$group_index
    incr group_index
    set buffer [odb::dbInst_create $block [lindex $reset_masters [expr {min($level, 2)}]] $name]
    lappend reset_buffers $buffer
    set net [odb::dbNet_create $block ${name}_x]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [cell_center [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $root_net
}
foreach buffer $reset_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}

global_connect
utl::info FLW 733 "Reset tree: $load_count loads, [llength $reset_buffers] buffers in $level levels,\
  $removed earlier buffers removed."
