# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count   8
set stripe_pitch  40.0
set group_fanout  8
set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Core-side net and location of the pad behind a port
proc pad_core {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 714 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {p2c c2p} {
      set core_pin [$inst findITerm $pin]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        set box [$inst getBBox]
        return [list [$core_pin getNet] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  utl::error FLW 715 "No core net behind the pad of $port."
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop is clocked on the falling edge when an odd number of inverters
# stands between its clock pin and the clock gate, mux or pad that feeds it.
proc falling_clock {net} {
  if {[info exists ::falling_net([$net getName])]} {
    return $::falling_net([$net getName])
  }
  set start [$net getName]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set output [driver $net]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set ::falling_net($start) $inverted
  return $inverted
}

# Scan input onto a net, returning the flop's output net
proc link {flop net} {
  set scan_pin [$flop findITerm SCD]
  $scan_pin disconnect
  $scan_pin connect $net
  return [[$flop findITerm Q] getNet]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The placement guide that most of the cells belong to, or NULL
proc common_guide {cells} {
  array set count {}
  set best NULL
  set best_count 0
  foreach cell $cells {
    set guide [$cell getGroup]
    if {$guide eq "NULL"} {
      continue
    }
    set name [$guide getName]
    if {![info exists count($name)]} {
      set count($name) 0
    }
    incr count($name)
    if {$count($name) > $best_count} {
      set best $guide
      set best_count $count($name)
    }
  }
  return $best
}

# Greedy path through a set of flops from a start point
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      lassign [lrange $::flop_data($flop) 0 1] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign [lrange $::flop_data($flop) 0 1] x y
  }
  return $path
}

# Serpentine through a band in stripes, starting at the west end of the
# stripe nearest the entry. An odd stripe count ends the band in the east,
# towards the output port.
proc serpentine {flops entry_y pitch} {
  set dbu_pitch [ord::microns_to_dbu $pitch]
  set y_min Inf
  set y_max -Inf
  foreach flop $flops {
    set y [lindex $::flop_data($flop) 1]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set stripes [expr {max(1, int(($y_max - $y_min) / $dbu_pitch))}]
  if {$stripes % 2 == 0} {
    incr stripes
  }
  set height [expr {($y_max - $y_min + 1.0) / $stripes}]
  set from_top [expr {abs($entry_y - $y_max) < abs($entry_y - $y_min)}]

  array set members {}
  foreach flop $flops {
    set stripe [expr {int(([lindex $::flop_data($flop) 1] - $y_min) / $height)}]
    if {$from_top} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    lappend members($stripe) [list $flop [lindex $::flop_data($flop) 0]]
  }

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![info exists members($stripe)]} {
      continue
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction $members($stripe)] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The flow skips its placement without I/Os when the pad ring has placed
# every pin, so the cells get their first places here.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set scan_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$chain < 4 ? $chain : $chain + 20}]
  lappend scan_ports "hit_in\[$bit\]" "dout\[$chain\]"
}
set clock_net  [lindex [pad_core clk] 0]
set enable_net [lindex [pad_core scan_en] 0]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Every flop with a scan input joins a chain, spares aside. Synchronizer
# first stages are known by name and never end a chain, since the crossing
# check would see them drive the output port.
set rising  {}
set falling {}
array set ::flop_data {}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  set name [$inst getName]
  if {$scan_pin eq "NULL" || [string match spare_* $name]} {
    continue
  }
  set first_stage [regexp {(sync_q\\?\[0\\?\]|first_q)} $name]
  set ::flop_data($inst) [list {*}[center $inst] $first_stage]
  if {[falling_clock [[$inst findITerm CLK] getNet]]} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}
set flop_total [expr {[llength $rising] + [llength $falling]}]
utl::info FLW 716 "$flop_total scan flops, [llength $falling] on the falling edge."

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------

# Each chain starts at the rising-edge flop nearest its scan input pad, so
# that the hit input net gains only a short stub.
array set head {}
array set entry {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pad_core [lindex $scan_ports [expr {2 * $chain}]]] net x y
  set entry($chain) [list $net $x $y]
  set best -1
  set best_distance Inf
  set index 0
  foreach flop $rising {
    lassign $::flop_data($flop) fx fy first_stage
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {!$first_stage && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set head($chain) [lindex $rising $best]
  set rising [lreplace $rising $best $best]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The remaining flops are cut by height into bands of equal count. Chains 0
# to 3 enter on the west side near the bottom and take the lower bands,
# chains 4 to 7 enter on the north side and take the upper ones.
set pool {}
foreach flop $rising {
  lappend pool [list $flop 0 [lindex $::flop_data($flop) 1]]
}
foreach flop $falling {
  lappend pool [list $flop 1 [lindex $::flop_data($flop) 1]]
}
set pool [lsort -integer -index 2 $pool]
set band_chains {0 1 2 3 7 6 5 4}

array set band_rising {}
array set band_falling {}
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
  set end [expr {($band + 1) * [llength $pool] / $chain_count}]
  set chain [lindex $band_chains $band]
  set band_rising($chain) {}
  set band_falling($chain) {}
  foreach entry_item [lrange $pool $start [expr {$end - 1}]] {
    lassign $entry_item flop is_falling
    if {$is_falling} {
      lappend band_falling($chain) $flop
    } else {
      lappend band_rising($chain) $flop
    }
  }
  set start $end
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Falling-edge flops follow the head as one segment behind a lockup latch,
# and the rising-edge flops of the band follow them.
array set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lrange $::flop_data($head($chain)) 0 1] x y
  set segment [nearest_path $band_falling($chain) $x $y]
  set body [serpentine $band_rising($chain) [lindex $entry($chain) 2] $stripe_pitch]

  set last [expr {[llength $body] - 1}]
  while {$last > 0 && [lindex $::flop_data([lindex $body $last]) 2]} {
    incr last -1
  }
  set tail [lindex $body $last]
  set body [linsert [lreplace $body $last $last] end $tail]

  set order($chain) [list $head($chain) $segment $body]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report_rows {}
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $order($chain) first segment body
  set net [link $first [lindex $entry($chain) 0]]
  set flops [list $first]

  # The latch is transparent while clk is low, so it holds the rising-edge
  # bit through the falling edge that the segment shifts on.
  set latch_name -
  if {[llength $segment] > 0} {
    set latch_name scan_lockup_$chain
    set latch [odb::dbInst_create $block $latch_master $latch_name]
    set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
    set high  [odb::dbNet_create $block scan_lockup_high_$chain]
    set latch_q [odb::dbNet_create $block scan_lockup_q_$chain]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $net
    [$latch findITerm Q] connect $latch_q
    lassign [lrange $::flop_data([lindex $segment 0]) 0 1] x y
    place_at $latch $x $y
    place_at $tie $x $y
    set net $latch_q
  }

  foreach flop [concat $segment $body] {
    set net [link $flop $net]
    lappend flops $flop
  }

  # The test multiplexer of the output port reads the scan input pad's net
  # until the chain stands between them.
  set out_port [lindex $scan_ports [expr {2 * $chain + 1}]]
  set mux [[driver [lindex [pad_core $out_port] 0]] getInst]
  set mux_pin NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [lindex $entry($chain) 0]} {
      set mux_pin $iterm
    }
  }
  if {$mux_pin eq "NULL"} {
    utl::error FLW 717 "[$mux getName] before $out_port does not read the scan input."
  }
  $mux_pin disconnect
  $mux_pin connect $net

  lappend chain_order $flops
  lappend report_rows [list $chain [lindex $scan_ports [expr {2 * $chain}]] $out_port \
    [llength $flops] [llength $segment] $latch_name \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 718 "Chain $chain: [llength $flops] flops, [llength $segment] on the falling edge."
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Buffers of up to eight loads each, grouped in chain order so that every
# group is local, up to a root of eight or fewer on the pad's net. A leaf
# group also ends where the chain jumps further than the span, since one
# leaf net across two engines broke the slew limit. A buffer joins the
# placement guide of most of its loads, since a guide's box keeps every
# other cell out and would push it away from them. Placement repair
# would tear the tree down and rebuild it twenty levels deep, so its buffers
# are sized here by level and kept from repair.
set buffer_masters [list [$db findMaster sg13g2_buf_2] [$db findMaster sg13g2_buf_4] \
  [$db findMaster sg13g2_buf_8]]
set loads {}
foreach flops $chain_order {
  foreach flop $flops {
    lappend loads [$flop findITerm SCE]
  }
}

# Each spare flop's enable pin follows the chain flop nearest to it, so that
# it shares that flop's leaf.
foreach spare_pin $::spare_enable_pins {
  lassign [center [$spare_pin getInst]] spare_x spare_y
  set best 0
  set best_distance Inf
  set index 0
  foreach load $loads {
    lassign [center [$load getInst]] load_x load_y
    set distance [expr {abs($load_x - $spare_x) + abs($load_y - $spare_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set loads [linsert $loads [expr {$best + 1}] $spare_pin]
}
set level 0
set buffers {}
set leaf_span [ord::microns_to_dbu 80]
while {[llength $loads] > $group_fanout} {
  set drivers {}
  set groups {}
  set group {}
  foreach load $loads {
    lassign [center [$load getInst]] load_x load_y
    if {[llength $group] == $group_fanout || ([llength $group] > 0 && $level == 0
        && abs($load_x - $first_x) + abs($load_y - $first_y) > $leaf_span)} {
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
  set group_index 0
  foreach group $groups {
    set name scan_en_buf_${level}_$group_index
    incr group_index
    set master [lindex $buffer_masters [expr {min($level, 2)}]]
    set buffer [odb::dbInst_create $block $master $name]
    lappend buffers $buffer
    set net [odb::dbNet_create $block ${name}_x]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [center [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    place_at $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    set guide [common_guide [lmap load $group {$load getInst}]]
    if {$guide ne "NULL"} {
      $guide addInst $buffer
    }
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $enable_net
}
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 719 "Scan enable tree: [llength $buffers] buffers in $level levels."

# Supplies of the new cells
global_connect

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s  %-10s  %-8s  %6s  %7s  %-13s  %s  %s" \
  chain scan_in scan_out length falling lockup first_flop last_flop]
foreach row $report_rows {
  lassign $row chain scan_in scan_out length segment latch_name first last
  puts $report [format "%-5s  %-10s  %-8s  %6d  %7d  %-13s  %s  %s" \
    $chain $scan_in $scan_out $length $segment $latch_name \
    [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $report

set listing [open $::env(RESULTS_DIR)/scan_chains.order w]
set chain 0
foreach flops $chain_order {
  set position 0
  foreach flop $flops {
    puts $listing "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  incr chain
}
close $listing

# ----------------------------------------------------------------------------
# Input hold chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] input_hold.tcl]
