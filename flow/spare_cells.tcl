# ============================================================================
# spare_cells.tcl : fixed clusters of spare cells for metal-only changes
# ============================================================================

# Runs on the first global placement, before the chains and the scan-enable
# tree are built. Each cluster is fixed here, so that the later placement
# and legalisation work round it; its flops join the clock, reset and
# scan-enable trees as loads, and every other input is tied low.

# The hook runs inside a procedure; the procedures below share these.
global summed bins_x bins_y core_x0 core_y0 density_bin density_reach
global row_levels row_spans row_height site_width forbidden candidate_step
global cluster_width cluster_height cluster_space

set block [ord::get_db_block]
set db    [ord::get_db]

set cluster_masters  $::env(SPARE_CLUSTER)
set tie_fanout       $::env(SPARE_TIE_FANOUT)
set logic_per_spare  $::env(SPARE_LOGIC_PER_CLUSTER)
set east_pitch       $::env(SPARE_EAST_PITCH)
set reach            $::env(SPARE_REACH)
set cover_regions    $::env(SPARE_COVER)
set cover_count      $::env(SPARE_COVER_COUNT)
set max_added        24
set avoid_boxes      $::env(SPARE_AVOID)
set cluster_space    20.0
set avoid_margin     7.2
set density_reach    40.0
set density_bin      10.0
set candidate_step   4.8
set tie_low_master   [$db findMaster sg13g2_tielo]
set tie_high_master  [$db findMaster sg13g2_tiehi]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc union_box {boxes} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc guide_boxes {name} {
  set group [[ord::get_db_block] findGroup $name]
  if {$group eq "NULL"} {
    return {}
  }
  return [lmap box [[$group getRegion] getBoundaries] {box_um $box}]
}

proc guide_cells {name} {
  set group [[ord::get_db_block] findGroup $name]
  if {$group eq "NULL"} {
    return 0
  }
  return [llength [$group getInsts]]
}

# ----------------------------------------------------------------------------
# Places a cluster may not take
# ----------------------------------------------------------------------------

# Macros, every placement blockage (the keep-out, the column gap, the
# street beside the keep-out) and the gcells where global routing of layout
# run 71 ended over its reserve, one gcell round each. The rows stop at the
# macros' halos.
set forbidden {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend forbidden [box_um [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  lappend forbidden [box_um [$blockage getBBox]]
}
foreach {x0 y0 x1 y1} $avoid_boxes {
  lappend forbidden [grow [list $x0 $y0 $x1 $y1] $avoid_margin]
}

# ----------------------------------------------------------------------------
# Rows and cell density
# ----------------------------------------------------------------------------

set row_height 0.0
array set row_spans {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_height [expr {$y1 - $y0}]
  lappend row_spans($y0) [list $x0 $x1 [$row getOrient]]
}
set row_levels [lsort -real [array names row_spans]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $density_bin)) + 1}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $density_bin)) + 1}]
array set bin_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set bx [expr {int((($x0 + $x1) / 2.0 - $core_x0) / $density_bin)}]
  set by [expr {int((($y0 + $y1) / 2.0 - $core_y0) / $density_bin)}]
  set key $bx,$by
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + ($x1 - $x0) * ($y1 - $y0)}]
}

# Summed-area table, so that each window costs four lookups
array set summed {}
for {set bx -1} {$bx < $bins_x} {incr bx} {
  set summed($bx,-1) 0.0
}
for {set by 0} {$by < $bins_y} {incr by} {
  set summed(-1,$by) 0.0
  for {set bx 0} {$bx < $bins_x} {incr bx} {
    set area [expr {[info exists bin_area($bx,$by)] ? $bin_area($bx,$by) : 0.0}]
    set summed($bx,$by) [expr {$area + $summed([expr {$bx - 1}],$by) + $summed($bx,[expr {$by - 1}]) \
      - $summed([expr {$bx - 1}],[expr {$by - 1}])}]
  }
}

proc density_at {x y} {
  global summed bins_x bins_y core_x0 core_y0 density_bin density_reach
  set bx0 [expr {max(0, int(($x - $density_reach - $core_x0) / $density_bin))}]
  set by0 [expr {max(0, int(($y - $density_reach - $core_y0) / $density_bin))}]
  set bx1 [expr {min($bins_x - 1, int(($x + $density_reach - $core_x0) / $density_bin))}]
  set by1 [expr {min($bins_y - 1, int(($y + $density_reach - $core_y0) / $density_bin))}]
  set area [expr {$summed($bx1,$by1) - $summed([expr {$bx0 - 1}],$by1) \
    - $summed($bx1,[expr {$by0 - 1}]) + $summed([expr {$bx0 - 1}],[expr {$by0 - 1}])}]
  set window [expr {($bx1 - $bx0 + 1) * ($by1 - $by0 + 1) * $density_bin * $density_bin}]
  return [expr {$area / $window}]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The flops' clock, reset and scan-enable pins go to the trees; every other
# input is tied low, at most the Liberty's fanout limit per tie cell, so the
# cluster's pins are shared out in order over as many tie-low cells as that
# takes.
set tree_pins {CLK RESET_B SCE}
set tied_pins {}
set cell_index 0
array set master_count {}
set cells {}
foreach master_name $cluster_masters {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 850 "No cell $master_name for the spare clusters."
  }
  set short [string map {sg13g2_ {}} $master_name]
  if {![info exists master_count($short)]} {
    set master_count($short) 0
  }
  set suffix ${short}_$master_count($short)
  incr master_count($short)
  lappend cells [list $suffix $master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
        [$mterm getName] ni $tree_pins} {
      lappend tied_pins [list $suffix [$mterm getName]]
    }
  }
}
set tie_count [expr {int(ceil([llength $tied_pins] / double($tie_fanout)))}]
set logic_count [llength $cells]

# The tie-high cell drives nothing in the base. It is the cluster's
# constant one for a later change, such as an OR built from the multiplexer.
lappend cells [list tiehi_0 $tie_high_master]

# Two rows: each tie-low cell stands before the cells whose pins it takes,
# and the rows are cut where the width is half.
set cluster_order {}
set listed {}
for {set tie 0} {$tie < $tie_count} {incr tie} {
  lappend cluster_order [list tielo_$tie $tie_low_master]
  foreach pin [lrange $tied_pins [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
    set suffix [lindex $pin 0]
    if {$suffix ni $listed} {
      lappend listed $suffix
      lappend cluster_order [lsearch -inline -index 0 $cells $suffix]
    }
  }
}
foreach cell $cells {
  if {[lindex $cell 0] ni $listed} {
    lappend cluster_order $cell
  }
}
set total_width 0.0
foreach cell $cluster_order {
  set total_width [expr {$total_width + [um [[lindex $cell 1] getWidth]]}]
}
set rows_of_cells {{} {}}
set row_width {0.0 0.0}
set running 0.0
foreach cell $cluster_order {
  set width [um [[lindex $cell 1] getWidth]]
  set line [expr {$running + $width / 2.0 > $total_width / 2.0 ? 1 : 0}]
  lset rows_of_cells $line [concat [lindex $rows_of_cells $line] [list $cell]]
  lset row_width $line [expr {[lindex $row_width $line] + $width}]
  set running [expr {$running + $width}]
}
set cluster_width [expr {ceil(max([lindex $row_width 0], [lindex $row_width 1]) / $site_width) * $site_width}]
set cluster_height [expr {2 * $row_height}]
utl::info FLW 851 [format "Spare cluster: %d logic cells, %d tie cells, %d tied pins, %.2f x %.2f um." \
  $logic_count [expr {$tie_count + 1}] [llength $tied_pins] $cluster_width $cluster_height]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Front-end strips, the halves of each logic channel, the control strip and
# the readout, each from its placement guides. A channel half is the two
# engine guides that face each other across it.
set regions {}
set west_guides  {}
set north_guides {}
for {set channel 0} {$channel < 48} {incr channel} {
  lappend [expr {$channel < 24 ? "west_guides" : "north_guides"}] front_end_$channel
}
lappend regions [list west $west_guides]
lappend regions [list north $north_guides]

set engines {}
foreach group [$block getGroups] {
  if {[regexp {^engine_\d+$} [$group getName]]} {
    lappend engines [list [$group getName] [union_box [guide_boxes [$group getName]]]]
  }
}
set pairs {}
foreach first $engines {
  lassign $first name_a box_a
  foreach second $engines {
    lassign $second name_b box_b
    lassign $box_a ax0 ay0 ax1 ay1
    lassign $box_b bx0 by0 bx1 by1
    if {abs($ay1 - $by0) < 2.0 && $ax0 < $bx1 && $bx0 < $ax1} {
      lappend pairs [list $name_a $name_b $ay1 [expr {($ax0 + $ax1) / 2.0}]]
    }
  }
}
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set channel_levels [lsort -unique -real [lmap pair $pairs {lindex $pair 2}]]
foreach pair $pairs {
  lassign $pair name_a name_b level x
  set number [expr {[lsearch -exact -real $channel_levels $level] + 1}]
  set side [expr {$x < $core_middle ? "w" : "e"}]
  lappend regions [list channel$number$side [list $name_a $name_b]]
}
if {[llength $pairs] == 0} {
  utl::error FLW 852 "No facing engine guides found for the channel clusters."
}
lappend regions [list south control]
lappend regions [list readout {readout_packer derandomizer}]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# The best footprint in a window: inside the region's boxes and the rows,
# clear of every forbidden box, where the placed cells are sparsest, with a
# small pull to the window's middle.
proc best_place {boxes window} {
  global row_levels row_spans row_height cluster_width cluster_height forbidden
  global candidate_step site_width
  lassign $window wx0 wy0 wx1 wy1
  set middle_x [expr {($wx0 + $wx1) / 2.0}]
  set middle_y [expr {($wy0 + $wy1) / 2.0}]
  set size [expr {max($wx1 - $wx0, $wy1 - $wy0, 1.0)}]
  set best {}
  set best_score Inf
  for {set index 0} {$index < [llength $row_levels] - 1} {incr index} {
    set y0 [lindex $row_levels $index]
    set y1 [lindex $row_levels [expr {$index + 1}]]
    if {abs($y1 - $y0 - $row_height) > 0.01 || $y0 < $wy0 || $y0 + $cluster_height > $wy1} {
      continue
    }
    for {set x [expr {ceil($wx0 / $site_width) * $site_width}]} {$x + $cluster_width <= $wx1} \
        {set x [expr {$x + $candidate_step}]} {
      set footprint [list $x $y0 [expr {$x + $cluster_width}] [expr {$y0 + $cluster_height}] $index]
      set in_region 0
      foreach box $boxes {
        if {[inside $footprint $box]} {
          set in_region 1
          break
        }
      }
      if {!$in_region} {
        continue
      }
      set on_rows 1
      foreach level [list $y0 $y1] {
        set covered 0
        foreach span $row_spans($level) {
          if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $cluster_width} {
            set covered 1
          }
        }
        set on_rows [expr {$on_rows && $covered}]
      }
      if {!$on_rows} {
        continue
      }
      set clear 1
      foreach box $forbidden {
        if {[overlaps $footprint $box]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set center_x [expr {$x + $cluster_width / 2.0}]
      set center_y [expr {$y0 + $cluster_height / 2.0}]
      set score [expr {[density_at $center_x $center_y] \
        + 0.5 * (abs($center_x - $middle_x) + abs($center_y - $middle_y)) / $size}]
      if {$score < $best_score} {
        set best_score $score
        set best $footprint
      }
    }
  }
  return $best
}

# A region's clusters, one for each slice of its long side
proc region_places {boxes count} {
  lassign [union_box $boxes] x0 y0 x1 y1
  set places {}
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  for {set slice 0} {$slice < $count} {incr slice} {
    if {$along_x} {
      set step [expr {($x1 - $x0) / $count}]
      set window [list [expr {$x0 + $slice * $step}] $y0 [expr {$x0 + ($slice + 1) * $step}] $y1]
    } else {
      set step [expr {($y1 - $y0) / $count}]
      set window [list $x0 [expr {$y0 + $slice * $step}] $x1 [expr {$y0 + ($slice + 1) * $step}]]
    }
    set footprint [best_place $boxes $window]
    if {$footprint eq ""} {
      set footprint [best_place $boxes [list $x0 $y0 $x1 $y1]]
    }
    if {$footprint ne ""} {
      lappend places $footprint
      lappend ::forbidden [grow [lrange $footprint 0 3] $::cluster_space]
    }
  }
  return $places
}

set plan {}
set placed_so_far {}
foreach region $regions {
  lassign $region name guides
  set boxes {}
  set logic 0
  foreach guide $guides {
    lappend boxes {*}[guide_boxes $guide]
    incr logic [guide_cells $guide]
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 853 "Spare region $name has no placement guide ($guides)."
  }
  set count [expr {max(1, int(round($logic / double($logic_per_spare))))}]
  set places [region_places $boxes $count]
  if {[llength $places] == 0} {
    utl::error FLW 854 "No free place for a spare cluster in region $name."
  }

  # Where changes land most, more clusters until every flop of the region
  # has that many within reach, each put by the flop that is farthest from
  # them so far.
  set flops {}
  foreach guide [expr {$name in $cover_regions ? $guides : {}}] {
    foreach inst [[$block findGroup $guide] getInsts] {
      if {[$inst findITerm SCD] ne "NULL"} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend flops [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      }
    }
  }
  set by_count [llength $places]
  set unreachable {}
  while {[llength $places] < $by_count + $max_added} {
    set far_distance 0.0
    set far {}
    foreach flop $flops {
      if {$flop in $unreachable} {
        continue
      }
      lassign $flop fx fy
      set distances {}
      foreach footprint [concat $placed_so_far $places] {
        lassign $footprint x0 y0 x1 y1
        lappend distances [expr {abs(($x0 + $x1) / 2.0 - $fx) + abs(($y0 + $y1) / 2.0 - $fy)}]
      }
      lappend distances Inf Inf
      set nearest [lindex [lsort -real $distances] [expr {$cover_count - 1}]]
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far $flop
      }
    }
    if {$far_distance <= $reach} {
      break
    }
    lassign $far fx fy
    set half [expr {$reach / 2.0}]
    set footprint [best_place $boxes [list [expr {$fx - $half}] [expr {$fy - $half}] \
      [expr {$fx + $half}] [expr {$fy + $half}]]]
    if {$footprint eq ""} {
      lappend unreachable $far
      continue
    }
    lappend places $footprint
    lappend forbidden [grow [lrange $footprint 0 3] $cluster_space]
  }
  lappend placed_so_far {*}$places
  lappend plan [list $name $places]
  utl::info FLW 855 [format "Spare region %s: %d logic cells, %d clusters by count, %d in all, %d flops out of reach." \
    $name $logic $by_count [llength $places] [llength $unreachable]]
}

# The east margin: one cluster for each stretch of the output data
# registers' span, so that every register has a cluster near it. The
# registers end up at their pads, within the output port's guide, so the
# span is taken from the data pads, which are fixed, and the guide, rather
# than from this first placement.
set east_boxes [guide_boxes output_port]
set register_y {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_dout_\d+\.u_cell$} [$inst getName]]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend register_y [expr {($y0 + $y1) / 2.0}]
  }
}
if {[llength $east_boxes] == 0 || [llength $register_y] == 0} {
  utl::error FLW 856 "No output port guide or output data pads for the east clusters."
}
set register_y [lsort -real $register_y]
lassign [union_box $east_boxes] east_x0 east_y0 east_x1 east_y1
set span_y0 [expr {max([lindex $register_y 0], $east_y0)}]
set span_y1 [expr {min([lindex $register_y end], $east_y1)}]
set count [expr {max(1, int(ceil(($span_y1 - $span_y0) / $east_pitch)))}]
set places {}
set step [expr {($span_y1 - $span_y0) / $count}]
for {set slice 0} {$slice < $count} {incr slice} {
  set window [list $east_x0 [expr {$span_y0 + $slice * $step - $row_height * 4}] \
    $east_x1 [expr {$span_y0 + ($slice + 1) * $step + $row_height * 4}]]
  set footprint [best_place $east_boxes $window]
  if {$footprint eq ""} {
    utl::error FLW 857 "No free place for an east margin spare cluster near y [format %.0f [lindex $window 1]] um."
  }
  lappend places $footprint
  lappend forbidden [grow [lrange $footprint 0 3] $cluster_space]
}
lappend plan [list east $places]
utl::info FLW 855 [format "Spare region east: output data registers from y %.0f to %.0f um, %d clusters." \
  $span_y0 $span_y1 [llength $places]]

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

set clock_net [[[$block findInst u_pad_clk.u_cell] findITerm p2c] getNet]

# The synchronized reset's root is the test-mode multiplexer after the
# synchronizer's second stage, found forward through any buffers, as the
# reset tree finds it.
set stage [$block findInst {u_rst_sync.sync_q\[1\]$_DFF_PN0_}]
if {$stage eq "NULL"} {
  utl::error FLW 858 "No second stage of the reset synchronizer."
}
set pending [list [[$stage findITerm Q] getNet]]
set reset_net NULL
while {$reset_net eq "NULL" && [llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set reset_net [[$inst findITerm X] getNet]
    } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 859 "No test-mode multiplexer after the reset synchronizer."
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The scan-enable pins are left to the scan-enable tree, which takes them
# with the chains' flops.
set ::spare_enable_pins {}
set spare_total 0
set cluster_total 0
foreach region_plan $plan {
  lassign $region_plan region places
  set number 0
  foreach footprint $places {
    incr number
    incr cluster_total
    set prefix spare_${region}_$number
    lassign $footprint x0 y0 - - row_index
    array unset spare_inst
    for {set line 0} {$line < 2} {incr line} {
      set level [lindex $row_levels [expr {$row_index + $line}]]
      set y $level
      set orient [lindex [lindex $row_spans($level) 0] 2]
      set x $x0
      foreach cell [lindex $rows_of_cells $line] {
        lassign $cell suffix master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set spare_inst($suffix) $inst
        set x [expr {$x + [um [$master getWidth]]}]
        incr spare_total
      }
    }

    for {set tie 0} {$tie < $tie_count} {incr tie} {
      set net [odb::dbNet_create $block ${prefix}_low_$tie]
      [$spare_inst(tielo_$tie) findITerm L_LO] connect $net
      foreach pin [lrange $tied_pins [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
        lassign $pin suffix pin_name
        [$spare_inst($suffix) findITerm $pin_name] connect $net
      }
      $net setDoNotTouch 1
    }

    foreach suffix [array names spare_inst] {
      set inst $spare_inst($suffix)
      if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        lappend ::spare_enable_pins [$inst findITerm SCE]
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
}
global_connect
utl::info FLW 860 "$cluster_total spare clusters of $logic_count logic cells, $spare_total cells in all."
