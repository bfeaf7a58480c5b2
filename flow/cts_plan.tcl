# ============================================================================
# cts_plan.tcl : clock trunk, ribs and local clock gates
# ============================================================================

# The hook runs inside a procedure; the procedures below share these.
global levels trunk_x trunk_nets

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# The guides served placement alone. Legalizing against them pushes every
# new tree, pad and repair cell out of the guides' boxes, hundreds of
# microns from where it was put, so they are dropped here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

set pad_pin [[$block findInst u_pad_clk.u_cell] findITerm p2c]
set root    [$pad_pin getNet]
lassign [pin_location $pad_pin] pad_x pad_y

# Inverters of the falling-edge registers stand next to their registers
# before the loads are grouped.
repair_clock_inverters

# ----------------------------------------------------------------------------
# Array geometry
# ----------------------------------------------------------------------------

# The trunk runs straight north from the clk pad, in the middle of the
# south side, along the core's middle line. On this floorplan that line lies
# over the east end of the west macro column, 51 um west of the gap between
# the columns, and leaves the gap's tracks to the nets that climb through it:
# a trunk in the middle of the gap raised global routing's overflow from 10
# to 92 tracks (layout runs 44 and 47). The gap's middle is still reported.
set macro_rows {}
set west_edge [um [$core xMin]]
set east_edge [um [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^g_hist} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_rows [list [um [$box yMin]] [um [$box yMax]]]
  if {[um [$box xMin]] > $pad_x} {
    set east_edge [expr {min($east_edge, [um [$box xMin]])}]
  } else {
    set west_edge [expr {max($west_edge, [um [$box xMax]])}]
  }
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]
set gap_middle [expr {($west_edge + $east_edge) / 2.0}]
set trunk_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
utl::info FLW 759 [format "Clock trunk at x %.2f um; the gap between the columns runs from %.2f to %.2f um (middle %.2f)." \
  $trunk_x $west_edge $east_edge $gap_middle]

# Trunk levels: the south strip, each logic channel between facing macro
# rows, north of the array and the north strip. The narrow backs between
# macro pairs hold no rows, so no rib starts there.
set array_bottom [lindex $macro_rows 0 0]
set array_top    [lindex $macro_rows end 1]
set core_y0      [um [$core yMin]]
set core_y1      [um [$core yMax]]
set min_channel  60.0

set levels [list [expr {($core_y0 + $array_bottom) / 2.0}]]
for {set row 1} {$row < [llength $macro_rows]} {incr row} {
  set below [lindex $macro_rows [expr {$row - 1}] 1]
  set above [lindex $macro_rows $row 0]
  if {$above - $below >= $min_channel} {
    lappend levels [expr {($below + $above) / 2.0}]
  }
}
lappend levels [expr {$array_top + 80.0}] [expr {$core_y1 - 200.0}]

proc nearest_level {y} {
  set best 0
  for {set level 1} {$level < [llength $::levels]} {incr level} {
    if {abs($y - [lindex $::levels $level]) < abs($y - [lindex $::levels $best])} {
      set best $level
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Local clock gates
# ----------------------------------------------------------------------------

# A clock gate whose registers lie far apart gets a copy for each group of
# them, next to the group, so that gated clocks do not cross the die. The
# copies share the enables of the original.
set gate_reach 250.0
set gate_count 0

foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]

  set groups {}
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [pin_location $load] x y
    set home -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_reach} {
        set home $index
        break
      }
    }
    if {$home < 0} {
      lappend groups [list [list $x $y] {}]
      set home [expr {[llength $groups] - 1}]
    }
    set group [lindex $groups $home]
    lset groups $home 1 [concat [lindex $group 1] [list $load]]
  }

  set copy 0
  foreach group $groups {
    set loads [lindex $group 1]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [pin_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set net [odb::dbNet_create $block clock_gated_${gate_count}_$copy]
    $net setSigType CLOCK

    if {$copy == 0} {
      set gate $inst
      $gate setLocation [dbu $x] [dbu $y]
      move_load [$gate findITerm GCLK] $net
    } else {
      set gate [new_cell sg13g2_slgcp_1 "[$inst getName]_copy$copy" $x $y]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
    }
    foreach load $loads {
      move_load $load $net
    }
    incr copy
  }
  if {[llength [$gated getITerms]] == 0} {
    odb::dbNet_destroy $gated
  }
  incr gate_count
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs north from the clk pad through the gap between the macro
# columns, one buffer at each level. Each level feeds a side buffer west and
# one east, so that no trunk net passes the fanout limit, and each side
# buffer feeds that side's ribs, which the tree builder fills in.
set trunk_nets {}
set input $root
for {set level 0} {$level < [llength $levels]} {incr level} {
  set y [lindex $levels $level]
  set buffer [new_cell sg13g2_buf_16 trunk_clock_buf_$level [expr {$trunk_x - 4.0}] $y]
  set net [odb::dbNet_create $block trunk_clock_$level]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  lappend trunk_nets $net
  set input $net
}

proc side_net {level side} {
  set name trunk_clock_${level}_$side
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set y [lindex $::levels $level]
  set offset [expr {$side eq "w" ? -6.0 : 6.0}]
  set buffer [new_cell sg13g2_buf_16 ${name}_buf [expr {$::trunk_x + $offset}] [expr {$y - 4.0}]]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $::trunk_nets $level]
  [$buffer findITerm X] connect $net
  return $net
}

proc rib {name level} {
  set net [[ord::get_db_block] findNet clock_$name]
  if {$net ne "NULL"} {
    return $net
  }
  set y [lindex $::levels $level]
  set side [expr {[string match *_w? $name] ? "w" : "e"}]
  set offset [expr {$side eq "w" ? -10.0 : 10.0}]
  set buffer [new_cell sg13g2_buf_8 clock_${name}_buf [expr {$::trunk_x + $offset}] [expr {$y + 4.0}]]
  set net [odb::dbNet_create [ord::get_db_block] clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [side_net $level $side]
  [$buffer findITerm X] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Loads onto ribs
# ----------------------------------------------------------------------------

# The output registers and the dout_clk toggle register share one rib at
# the east pads, so that dout and dout_frame follow dout_clk.
set output_loads {}
set sum_y 0.0
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^u_readout\.} [$inst getName]]} {
    lappend output_loads $iterm
    set sum_y [expr {$sum_y + [lindex [pin_location $iterm] 1]}]
  }
}
if {[llength $output_loads]} {
  set output_net [rib output_e2 [nearest_level [expr {$sum_y / [llength $output_loads]}]]]
  foreach iterm $output_loads {
    move_load $iterm $output_net
  }
}

# Each side of a level is cut into a near and a far rib, so that a rib's
# registers lie close together. The falling-edge registers, behind their
# inverters, get ribs of their own, so that their branch can be made shorter
# than the rest, and clock gates hang on gate ribs, so that each gated
# branch can be padded on its own.
set rib_segment 500.0

foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match trunk_clock_buf_* [$inst getName]]} {
    continue
  }
  lassign [pin_location $iterm] x y
  set side [expr {$x < $trunk_x ? "w" : "e"}]
  append side [expr {abs($x - $trunk_x) < $rib_segment ? 1 : 2}]
  set level [nearest_level $y]
  set kind rib
  switch -glob [[$inst getMaster] getName] {
    sg13g2_inv_*    { set kind falling }
    sg13g2_slgcp_1  { set kind gate }
  }
  move_load $iterm [rib ${kind}_${level}_$side $level]
}

# The SPI clock multiplexer passes clk in the shift mode alone. Its output
# is built as a tree of its own, and its clk input starts at the trunk's
# foot, so that padding can bring the SPI registers to the others' latency.
set spi_mux [$block findInst u_spi_clk_mux.u_cell]
if {$spi_mux ne "NULL"} {
  [[$spi_mux findITerm X] getNet] rename clock_spi
  move_load [$spi_mux findITerm A1] [side_net 0 e]
}

# Hand-placed cells of the trunk and ribs stay as they are.
foreach inst [$block getInsts] {
  if {[regexp {^(trunk_clock|clock_(rib|falling|output|gate)_)} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

utl::info FLW 761 [format "Clock trunk of %d levels at x %.1f um, %d gates copied to %d places." \
  [llength $levels] $trunk_x $gate_count [llength [lsearch -all -inline [lmap net [$block getNets] {$net getName}] clock_gated_*]]]

global_connect
detailed_placement

# The copied gates share their enables, which now run across the die.
estimate_parasitics -placement
repair_design
detailed_placement
