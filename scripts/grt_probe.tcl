# ============================================================================
# grt_probe.tcl : global routing alone on the tree database, one setting apart
# ============================================================================

# Routes the tree database PROBE_ODB globally, once, with the flow's signal
# layers, reserves and pin access (flow/route_pre.tcl) and the functional
# constraints, and changes one setting after them, named by PROBE_VARIANT:
#
#   flow         none: the flow's settings as they stand
#   tm1_whole    TopMetal1 keeps nothing back (commit d4e4be7, layout run 76)
#   untimed      the route goes without timing (-critical_nets_percentage 0)
#   column_15    TopMetal1 keeps nothing back but 15% of one column of
#   column_50    gcells (x 979.2 to 986.4 um, the die's height), or 50%:
#                what the resource table loses tells the tracks a gcell
#                holds there
#   row_15       TopMetal1 keeps nothing back but 15% of one row of gcells
#                across g_hist[0]'s macro: what the resource table loses
#                is the number of gcell columns there that hold TopMetal1
#   columns_K_P  TopMetal1's reserve of 15% on every K-th column of gcells
#                from column P, none elsewhere (layout run 77: 3 and 0)
#   edge_rows_B  TopMetal1's reserve of 15% set gcell row by gcell row, and
#                left off over each macro's columns within B rows of its
#                south and north edges (layout run 77b: 2)
#   blocked_K    no reserve on TopMetal1, but an obstruction of the layer's
#                width on every K-th TopMetal1 track over each macro, from
#                the second: tracks held free for later changes
#
# It prints global routing's resource table and its overflow at the end of
# the first full route, before the stage's repairs and their incremental
# routes; the record "Runs 72 to 74: spare cells, the data-net slew limit
# and the full rule deck", section 7, gives what it found.

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   ${sram}_slow_1p08V_125C.lib] {
  read_liberty $library
}
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source [file join [file dirname [file normalize [info script]]] .. flow route_pre.tcl]

set variant $::env(PROBE_VARIANT)
set extra {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
# Global routing's gcell: 15 pitches of the lowest routing layer's tracks.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]]
set gcell [expr {15 * [lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
set nx [expr {int(ceil($die_w / $gcell))}]
set ny [expr {int(ceil($die_h / $gcell))}]

# A region adjustment on the gcells from column i0 to i1 of row span j0..j1,
# kept 0.1 um inside their edges so that no neighbour is touched.
proc tm1_region {i0 i1 j0 j1 share} {
  global gcell die_w die_h
  set_global_routing_region_adjustment \
    [list [expr {$i0 * $gcell + 0.1}] [expr {$j0 * $gcell + 0.1}] \
          [expr {min(($i1 + 1) * $gcell - 0.1, $die_w - 0.1)}] \
          [expr {min(($j1 + 1) * $gcell - 0.1, $die_h - 0.1)}]] \
    -layer TopMetal1 -adjustment $share
}

switch -regexp -matchvar match -- $variant {
  {^flow$}      {}
  {^tm1_whole$} { set_global_routing_layer_adjustment TopMetal1 0 }
  {^untimed$}   { set extra {-critical_nets_percentage 0} }
  {^column_(15|50)$} {
    set_global_routing_layer_adjustment TopMetal1 0
    set column [expr {int(979.2 / $gcell + 0.5)}]
    tm1_region $column $column 0 [expr {$ny - 1}] [expr {[lindex $match 1] / 100.0}]
  }
  {^row_15$} {
    set_global_routing_layer_adjustment TopMetal1 0
    set box [[$block findInst {g_hist[0].u_hist.u_sram.u_macro}] getBBox]
    set i0 [expr {int(ceil([$box xMin] / double($dbu) / $gcell))}]
    set i1 [expr {int(floor([$box xMax] / double($dbu) / $gcell)) - 1}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $gcell)}]
    tm1_region $i0 $i1 $row $row 0.15
    puts "PROBE row $row, gcell columns $i0 to $i1 ([expr {$i1 - $i0 + 1}])"
  }
  {^columns_(\d+)_(\d+)$} {
    set_global_routing_layer_adjustment TopMetal1 0
    # whole gcell columns only, as layout run 77's patch
    set whole [expr {int($die_w / $gcell)}]
    for {set i [lindex $match 2]} {$i < $whole} {incr i [lindex $match 1]} {
      tm1_region $i $i 0 [expr {$ny - 1}] 0.15
    }
  }
  {^edge_rows_(\d+)$} {
    set_global_routing_layer_adjustment TopMetal1 0
    set band [lindex $match 1]
    array set open {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set i0 [expr {int(floor([$box xMin] / double($dbu) / $gcell))}]
      set i1 [expr {int(floor(([$box xMax] / double($dbu) - 0.001) / $gcell))}]
      foreach edge [list [$box yMin] [$box yMax]] {
        set row [expr {int(floor($edge / double($dbu) / $gcell))}]
        for {set j [expr {$row - $band}]} {$j <= $row + $band} {incr j} {
          for {set i $i0} {$i <= $i1} {incr i} { set open($i,$j) 1 }
        }
      }
    }
    for {set j 0} {$j < $ny} {incr j} {
      set start -1
      for {set i 0} {$i <= $nx} {incr i} {
        set reserved [expr {$i < $nx && ![info exists open($i,$j)]}]
        if {$reserved && $start < 0} { set start $i }
        if {!$reserved && $start >= 0} {
          tm1_region $start [expr {$i - 1}] $j $j 0.15
          set start -1
        }
      }
    }
  }
  {^blocked_(\d+)$} {
    set_global_routing_layer_adjustment TopMetal1 0
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set half [expr {[$layer getWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set blocked 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set k 0
      foreach x $tracks {
        if {$x - $half >= [$box xMin] && $x + $half <= [$box xMax]} {
          if {$k % [lindex $match 1] == 1} {
            odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] \
              [expr {$x + $half}] [$box yMax]
            incr blocked
          }
          incr k
        }
      }
    }
    puts "PROBE $blocked TopMetal1 tracks blocked over the macros"
  }
  default { error "grt_probe: unknown PROBE_VARIANT '$variant'" }
}
puts [format "PROBE gcell %.2f um, %d by %d" $gcell $nx $ny]

pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$extra
puts "PROBE variant $variant done"
