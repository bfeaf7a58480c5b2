# ============================================================================
# eco1.tcl : line test and chip revision on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

set fanout_limit 8
set fillers [regexp -all -inline {\S+} $::env(FILL_CELLS)]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Untouched nets keep the wires that the base's sign-off run extracted; nets
# that gain or lose a pin are estimated again from the placement.
set signoff_wires [expr {[info exists ::env(ECO1_PARASITICS)] && $::env(ECO1_PARASITICS) ne ""}]
if {$signoff_wires} {
  read_spef -corner slow $::env(ECO1_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO1_PARASITICS)/fast_1p32V_m40C.spef
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([driver $net] ne "NULL")}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [center $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc register {name} {
  if {![info exists ::register_of($name)]} {
    utl::error FLW 830 "No register $name in the start layout."
  }
  return $::register_of($name)
}

proc q_net {name} {
  return [[[register $name] findITerm Q] getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}

# The reset and scan enable trees are kept from repair by dont_touch, which
# also refuses new pins; it is lifted for the connection alone.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc add_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    attach [$inst findITerm $pin] $net
  }
  lappend ::new_cells $inst
  return $inst
}

# The D pin moves to a new net, and the net it leaves keeps its driver.
proc split_input {flop name} {
  set pin [$flop findITerm D]
  set old [$pin getNet]
  set net [new_net $name]
  detach $pin
  $pin connect $net
  return [list $old $net]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# The nets up a tree of repeaters from a net to its root
proc ancestors {net} {
  set chain [list $net]
  while {1} {
    set output [driver $net]
    if {$output eq "NULL" || ![is_repeater [$output getInst]]} {
      return $chain
    }
    set net [[[$output getInst] findITerm A] getNet]
    lappend chain $net
  }
}

# The leaf net of a neighbour's tree (clock, reset or scan enable) for a new
# flop's pin: the nearest branch with room for one more load, and on it the
# leaf whose driver is nearest. Clock leaves keep the neighbour's edge.
proc neighbour_net {neighbour pin x y} {
  set own [ancestors [[$neighbour findITerm $pin] getNet]]
  set edge [lindex [source_net [lindex $own 0]] 1]
  set best NULL
  set best_level Inf
  set best_distance Inf
  array set seen {}
  foreach flop $::scan_flops {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    if {[load_count $net] >= $::fanout_limit || [lindex [source_net $net] 1] != $edge} {
      continue
    }
    set level -1
    foreach ancestor [ancestors $net] {
      set index [lsearch -exact $own $ancestor]
      if {$index >= 0} {
        set level $index
        break
      }
    }
    if {$level < 0} {
      continue
    }
    set distance [distance [[driver $net] getInst] $x $y]
    if {$level < $best_level || ($level == $best_level && $distance < $best_distance)} {
      set best $net
      set best_level $level
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 831 "No $pin net with room on the tree of [plain [$neighbour getName]]."
  }
  return $best
}

# Core-side net of the pad behind a port
proc pad_core {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {p2c c2p} {
      set core_pin [$inst findITerm $pin]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  utl::error FLW 832 "No core net behind the pad of $port."
}

# Walks back from a net through repeaters; returns the net reached and
# whether the way inverts. A clock net is falling-edge where it does.
proc source_net {net} {
  set inverted 0
  while {1} {
    set output [driver $net]
    if {$output eq "NULL" || ![is_repeater [$output getInst]]} {
      return [list $net $inverted]
    }
    set inst [$output getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The pin where the way from a chain's last flop to the test multiplexer of
# the scan output port leaves the flop's functional loads: on its Q net, or
# on a buffered or inverted copy of it that also feeds other loads.
proc scan_out_pin {flop port} {
  set mux_output [driver [lindex [source_net [pad_core $port]] 0]]
  set mux [$mux_output getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    utl::error FLW 833 "[plain [$mux getName]] before $port is not a multiplexer."
  }
  lassign [source_net [[$mux findITerm S] getNet]] select inverted
  set select_pad [driver $select]
  if {$select_pad eq "NULL" || [[$select_pad getInst] getName] ne "u_pad_test_mode.u_cell"} {
    utl::error FLW 834 "The select of [plain [$mux getName]] does not come from test_mode."
  }
  set pin [$mux findITerm [expr {$inverted ? "A0" : "A1"}]]
  set q_net [[$flop findITerm Q] getNet]
  while {[$pin getNet] ne $q_net && [load_count [$pin getNet]] == 1} {
    set output [driver [$pin getNet]]
    if {$output eq "NULL" || ![is_repeater [$output getInst]]} {
      break
    }
    set pin [[$output getInst] findITerm A]
  }
  if {[lindex [source_net [$pin getNet]] 0] ne $q_net} {
    utl::error FLW 835 "The scan output of $port does not come from [plain [$flop getName]]."
  }
  return $pin
}

# Free sites: the plain fillers of each row, in order, and the gaps that
# cells placed here leave
proc index_free_sites {} {
  array set pieces {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fillers} {
      set box [$inst getBBox]
      lappend pieces([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach y [array names pieces] {
    set ::free_pieces($y) [lsort -integer -index 0 $pieces($y)]
  }
  foreach row [[ord::get_db_block] getRows] {
    set ::row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
  }
  set ::site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# Fillers needed for a gap: fill_8, fill_4, fill_2 and fill_1
proc gap_fillers {width} {
  set sites [expr {$width / $::site_width}]
  set count [expr {$sites / 8}]
  foreach size {4 2 1} {
    if {$sites % 8 & $size} {
      incr count
    }
  }
  return $count
}

# Puts a cell on free sites near a point, starting at a filler's edge, and
# takes out the fillers there. Each filler that the gap left behind will
# need costs as much as 15 um of distance.
proc place_free {inst x y} {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set penalty 15000
  set best {}
  for {set reach 20000} {[llength $best] == 0 && $reach < 3000000} {set reach [expr {2 * $reach}]} {
    set best_cost Inf
    foreach row_y [array names ::free_pieces] {
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$dy > $reach} {
        continue
      }
      set pieces $::free_pieces($row_y)
      set count [llength $pieces]
      for {set first 0} {$first < $count} {incr first} {
        set left [lindex $pieces $first 0]
        if {abs($left + $width / 2 - $x) > $reach} {
          continue
        }
        set right [expr {$left + $width}]
        set last $first
        while {[lindex $pieces $last 1] < $right && $last + 1 < $count
               && [lindex $pieces [expr {$last + 1}] 0] == [lindex $pieces $last 1]} {
          incr last
        }
        set end [lindex $pieces $last 1]
        if {$end < $right} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $x) + $dy + $penalty * [gap_fillers [expr {$end - $right}]]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $first $last $left $right $end]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 836 "No free sites for [plain [$inst getName]]."
  }

  lassign $best row_y first last left right end
  foreach piece [lrange $::free_pieces($row_y) $first $last] {
    set filler [lindex $piece 2]
    if {$filler ne ""} {
      lappend ::removed_fillers [plain [$filler getName]]
      odb::dbInst_destroy $filler
    }
  }
  set rest {}
  if {$end > $right} {
    set rest [list [list $right $end {}]]
  }
  set ::free_pieces($row_y) [lreplace $::free_pieces($row_y) $first $last {*}$rest]

  $inst setOrient $::row_orient($row_y)
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# Worst setup and hold slack at the new logic's endpoints, over both
# corners, logged under a label where one is given
proc path_slack {iterms {label ""}} {
  set worst_setup Inf
  set worst_hold Inf
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    if {$label ne ""} {
      utl::info FLW 843 [format "%-9s %-36s setup %7.3f ns  hold %7.3f ns" \
        $label [plain [[$iterm getInst] getName]] $setup $hold]
    }
  }
  return [list $worst_setup $worst_hold]
}

proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -
  }
  return "[$wire getLength] [$wire length]"
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set new_cells {}
set new_nets {}
set removed_fillers {}

# Registers by name
array set register_of {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  set register_of([lindex [split [plain [$inst getName]] \$] 0]) $inst
}

# Start places and wires
array set start_place {}
array set start_wire {}
foreach inst [$block getInsts] {
  set start_place([$inst getId]) [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_wire([$net getId]) [wire_key $net]
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Register file: LINE_TEST and the read-back
# ----------------------------------------------------------------------------

# Register outputs
for {set bit 0} {$bit < 7} {incr bit} {
  set write_address($bit) [q_net u_regs.write_address\[$bit\]]
  set read_address($bit)  [q_net u_regs.read_address\[$bit\]]
}
set write_valid [q_net u_regs.write_valid]
set read_valid  [q_net u_regs.read_valid]
set write_data  [q_net u_regs.write_data\[1\]]

# The new flops take the names that synthesis gives them in the patched RTL,
# since the equivalence check pairs registers by name.
set line_test_name  {u_regs.line_test$_DFFE_PP0P_}
set idle_phase_name {u_readout.idle_phase$_DFFE_PP0P_}
if {[info exists ::env(ECO1_NETLIST)] && $::env(ECO1_NETLIST) ne ""} {
  set input [open $::env(ECO1_NETLIST)]
  set text [read $input]
  close $input
  foreach name [list $line_test_name $idle_phase_name] {
    if {[string first "\\$name " $text] < 0} {
      utl::error FLW 849 "The patched netlist has no register $name."
    }
  }
}

# CONTROL write (7'h01)
set line_test [new_net u_regs.line_test]
set run_flop  [register u_regs.run]
set line_test_flop [add_cell sg13g2_sdfrbpq_1 $line_test_name [list Q $line_test]]

set write_high    [new_net eco1_write_high_x]
set write_low     [new_net eco1_write_low_x]
set write_control [new_net eco1_write_control_x]
set line_test_d   [new_net eco1_line_test_next_x]
add_cell sg13g2_nor4_1 eco1_write_high [list A $write_address(3) B $write_address(4) \
  C $write_address(5) D $write_address(6) Y $write_high]
add_cell sg13g2_nor2_1 eco1_write_low [list A $write_address(1) B $write_address(2) Y $write_low]
add_cell sg13g2_and4_1 eco1_write_control [list A $write_high B $write_low \
  C $write_address(0) D $write_valid X $write_control]
add_cell sg13g2_mux2_1 eco1_line_test_next [list A0 $line_test A1 $write_data \
  S $write_control X $line_test_d]
[$line_test_flop findITerm D] connect $line_test_d

# Read-back of ID (7'h00) and CONTROL (7'h01). The old read value passes
# unchanged at every other address and while no read is valid.
set read_high  [new_net eco1_read_high_x]
set read_low   [new_net eco1_read_low_x]
set read_first [new_net eco1_read_first_x]
set read_id    [new_net eco1_read_id_x]
set read_bit1  [new_net eco1_read_select_x]
add_cell sg13g2_nor4_1 eco1_read_high [list A $read_address(3) B $read_address(4) \
  C $read_address(5) D $read_address(6) Y $read_high]
add_cell sg13g2_nor2_1 eco1_read_low [list A $read_address(1) B $read_address(2) Y $read_low]
add_cell sg13g2_and3_1 eco1_read_first [list A $read_high B $read_low C $read_valid X $read_first]
add_cell sg13g2_nor2b_1 eco1_read_id [list A $read_address(0) B_N $read_first Y $read_id]
add_cell sg13g2_nand2b_1 eco1_read_select [list A_N $line_test B $read_address(0) Y $read_bit1]

lassign [split_input [register u_regs.rd_data\[0\]] eco1_read_bit0_x] old_bit0 new_bit0
add_cell sg13g2_nor2b_1 eco1_read_bit0 [list A $read_id B_N $old_bit0 Y $new_bit0]
lassign [split_input [register u_regs.rd_data\[1\]] eco1_read_bit1_x] old_bit1 new_bit1
add_cell sg13g2_a21o_1 eco1_read_bit1 [list A1 $read_first A2 $read_bit1 B1 $old_bit1 X $new_bit1]

# ----------------------------------------------------------------------------
# Readout port: idle pattern
# ----------------------------------------------------------------------------

# out_valid is the derandomizer's queue_count != 0, so an idle launch
# (~clock_toggle & ~out_valid) is one NOR of the four registers, whatever
# gates synthesis built for out_ready.
set idle_phase [new_net u_readout.idle_phase]
set toggle_flop [register u_readout.clock_toggle]
set idle_phase_flop [add_cell sg13g2_sdfrbpq_1 $idle_phase_name [list Q $idle_phase]]

# Idle launch and phase
set idle        [new_net eco1_idle_x]
set idle_test   [new_net eco1_idle_test_x]
set fill_even   [new_net eco1_fill_even_x]
set fill_odd    [new_net eco1_fill_odd_x]
set toggle      [new_net eco1_phase_toggle_x]
set idle_next   [new_net eco1_phase_next_x]
add_cell sg13g2_nor4_1 eco1_idle [list A [q_net u_readout.clock_toggle] \
  B [q_net u_derand.queue_count\[0\]] C [q_net u_derand.queue_count\[1\]] \
  D [q_net u_derand.queue_count\[2\]] Y $idle]
add_cell sg13g2_and2_1 eco1_idle_test [list A $idle B $line_test X $idle_test]
add_cell sg13g2_and2_1 eco1_fill_even [list A $idle_test B $idle_phase X $fill_even]
add_cell sg13g2_nor2b_1 eco1_fill_odd [list A $idle_phase B_N $idle_test Y $fill_odd]
add_cell sg13g2_xor2_1 eco1_phase_toggle [list A $idle_phase B $idle X $toggle]
add_cell sg13g2_and2_1 eco1_phase_next [list A $line_test B $toggle X $idle_next]
[$idle_phase_flop findITerm D] connect $idle_next

# The data registers load 0 at an idle launch, so the pattern is ORed into
# their inputs: 16'hAAAA first, then 16'h5555.
set data_gates {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register u_readout.data\[$bit\]]
  lassign [split_input $flop eco1_data_${bit}_x] old new
  lappend data_gates [add_cell sg13g2_or2_1 eco1_data_$bit [list A $old \
    B [expr {$bit % 2 ? $fill_odd : $fill_even}] X $new]] $flop
}

# Endpoints of the new logic
set endpoints {}
foreach flop [list $line_test_flop $idle_phase_flop [register u_regs.rd_data\[0\]] \
    [register u_regs.rd_data\[1\]]] {
  lappend endpoints [$flop findITerm D]
}
foreach {gate flop} $data_gates {
  lappend endpoints [$flop findITerm D]
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ----------------------------------------------------------------------------

set flop_rows [list $line_test_flop $run_flop $idle_phase_flop $toggle_flop]
foreach {flop neighbour} $flop_rows {
  lassign [center $neighbour] x y
  foreach pin {CLK RESET_B SCE} {
    set net [neighbour_net $neighbour $pin $x $y]
    attach [$flop findITerm $pin] $net
    utl::info FLW 837 "[plain [$flop getName]] $pin on [plain [$net getName]]."
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Base chain report
set chain_rows {}
set input [open $::env(ECO1_BASE_CHAINS)/scan_chains.rpt]
gets $input header
while {[gets $input line] >= 0} {
  if {[llength $line] == 8} {
    lappend chain_rows $line
  }
}
close $input

# Each new flop ends the chain whose last flop is nearest, one flop to a
# chain. Chains end on rising-edge flops, so no lockup latch is needed.
set taken {}
set scan_nets {}
set left_nets {}
array set appended {}
foreach {flop neighbour} $flop_rows {
  lassign [center $neighbour] x y
  set best -1
  set best_distance Inf
  foreach row $chain_rows {
    set chain [lindex $row 0]
    set last [$block findInst [lindex $row 7]]
    if {$last eq "NULL"} {
      utl::error FLW 838 "Chain $chain ends on [lindex $row 7], which the layout lacks."
    }
    if {$chain ni $taken && [distance $last $x $y] < $best_distance} {
      set best $chain
      set best_distance [distance $last $x $y]
    }
  }
  lappend taken $best
  set row [lsearch -inline -index 0 $chain_rows $best]
  set last [$block findInst [lindex $row 7]]
  set out_pin [scan_out_pin $last [lindex $row 2]]

  if {[lindex [source_net [[$last findITerm CLK] getNet]] 1] \
      || [lindex [source_net [[$flop findITerm CLK] getNet]] 1]} {
    utl::error FLW 839 "Chain $best would join edges without a lockup latch."
  }
  attach [$flop findITerm SCD] [[$last findITerm Q] getNet]
  lappend scan_nets [[$last findITerm Q] getNet]
  # Where the way leaves from an inverted copy of Q, an inverter on the new
  # flop's Q keeps the polarity at the port.
  set scan_out [[$flop findITerm Q] getNet]
  if {[lindex [source_net [$out_pin getNet]] 1]} {
    set scan_out [new_net eco1_scan_out_${best}_x]
    add_cell sg13g2_inv_1 eco1_scan_out_$best [list A [[$flop findITerm Q] getNet] Y $scan_out]
  }
  lappend left_nets [$out_pin getNet]
  detach $out_pin
  $out_pin connect $scan_out
  set appended($best) [plain [$flop getName]]
  utl::info FLW 840 [format "Chain %s: %s after %s, %.1f um away, both on the rising edge." \
    $best [plain [$flop getName]] [lindex $row 7] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Cells by their anchors
foreach {flop neighbour} $flop_rows {
  $flop setLocation {*}[center $neighbour]
  $flop setPlacementStatus PLACED
}
foreach name {eco1_phase_toggle eco1_phase_next} {
  set gate [$block findInst $name]
  $gate setLocation {*}[center $toggle_flop]
  $gate setPlacementStatus PLACED
}
foreach {gate flop} $data_gates {
  $gate setLocation {*}[center $flop]
  $gate setPlacementStatus PLACED
}

# The rest settles at the middle of the cells it connects. LINE_TEST is
# left out, since repair buffers it across the die.
set floating {}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    lappend floating $inst
    $inst setLocation {*}[center $run_flop]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $floating {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $line_test || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [center [$other getInst]] cx cy
          incr x $cx
          incr y $cy
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

global_connect

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

# Every start cell and net is kept from repair, so that it works on the new
# nets alone and on the last Q nets of the two chains, which gain the new
# flops' scan inputs. The new flops keep their size. The wires are only
# estimated here, so slew and load keep the routing stage's margins.
if {!$signoff_wires} {
  estimate_parasitics -placement
}

set kept_cells {}
set kept_nets {}
array set is_new {}
foreach inst $new_cells {
  set is_new($inst) 1
}
array set joined {}
foreach net [concat $new_nets $scan_nets] {
  set joined($net) 1
}
foreach inst [$block getInsts] {
  if {(![info exists is_new($inst)] || $inst eq $line_test_flop || $inst eq $idle_phase_flop)
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
foreach net [$block getNets] {
  if {![info exists joined($net)] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Repair
repair_design -slew_margin $::env(ROUTE_LIMIT_MARGIN) -cap_margin $::env(ROUTE_LIMIT_MARGIN)

lassign [path_slack $endpoints] setup hold
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
}
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
}

# Cells of repair
foreach inst [$block getInsts] {
  if {![info exists start_place([$inst getId])] && ![info exists is_new($inst)]} {
    lappend new_cells $inst
    set is_new($inst) 1
  }
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# New cells take the free sites nearest where they stand, and only the
# fillers there go. Every start cell, fillers too, is locked while the
# legalizer checks them, so that only new cells can move.
index_free_sites
foreach inst $new_cells {
  lassign [center $inst] x y
  place_free $inst $x $y
}

# Locked legalization
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Start places kept
set moved 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists start_place($id)] && $start_place($id)
      ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 841 "$moved start cells moved or changed size."
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The wires of every start net that gained or lost a pin are taken off, and
# these nets are routed again whole.
set touched $left_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"
        && [$net getWire] ne "NULL" && $net ni $touched} {
      lappend touched $net
    }
  }
}
# The stage's slew repair may already have taken off the wires of a net
# that it buffered, a chain end's among them (layout run 78); such a net is
# routed again whole all the same.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 842 "Wires taken off [llength $touched] start nets."

global_route -end_incremental

# Detailed route
set drc_report $::env(REPORTS_DIR)/5_5_eco1_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1

# Long new wires can break the antenna rules again after each route.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
}

# Fillers in the gaps
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

# On the start's wires with the changed nets estimated, then on the router's
# extraction, about 12 % under sign-off's maximum RC at the slow corner. The
# extraction's 1.6 pF per bond pad slows the clk port's edge, which clock
# reconvergence takes out again.
lassign [path_slack $endpoints estimated] estimated_setup estimated_hold

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [path_slack $endpoints extracted] worst_setup worst_hold

# Slew of the new nets
set worst_slew 0
set slew_pin -
foreach inst $new_cells {
  foreach pin [get_pins -quiet "[$inst getName]/*"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
foreach iterm $endpoints {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[get_property $pin slew_max] > $worst_slew} {
    set worst_slew [get_property $pin slew_max]
    set slew_pin [get_full_name $pin]
  }
}

report_checks -path_delay max -through [get_nets u_regs.line_test] -format full_clock_expanded
report_checks -path_delay min -through [get_nets u_regs.line_test] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s  %-10s  %-8s  %6s  %7s  %-13s  %s  %s" \
  chain scan_in scan_out length falling lockup first_flop last_flop]
foreach row $chain_rows {
  lassign $row chain scan_in scan_out length segment latch_name first last
  if {[info exists appended($chain)]} {
    incr length
    set last $appended($chain)
  }
  puts $report [format "%-5s  %-10s  %-8s  %6d  %7d  %-13s  %s  %s" \
    $chain $scan_in $scan_out $length $segment $latch_name $first $last]
}
close $report

# Chain order
set input [open $::env(ECO1_BASE_CHAINS)/scan_chains.order]
set listing [open $::env(RESULTS_DIR)/scan_chains.order w]
set previous -1
while {[gets $input line] >= 0} {
  lassign $line chain position
  if {$chain ne $previous && [info exists appended($previous)]} {
    puts $listing "$previous [expr {$last_position + 1}] $appended($previous)"
  }
  puts $listing $line
  set previous $chain
  set last_position $position
}
if {[info exists appended($previous)]} {
  puts $listing "$previous [expr {$last_position + 1}] $appended($previous)"
}
close $input
close $listing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Cells by master
array set by_master {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {![info exists by_master($master)]} {
    set by_master($master) 0
  }
  incr by_master($master)
}
foreach master [lsort [array names by_master]] {
  utl::info FLW 844 [format "Added %-18s %3d" $master $by_master($master)]
}
utl::info FLW 845 "Added [llength $new_cells] cells, removed [llength $removed_fillers] fillers."

# Nets routed again and slack
set rerouted 0
foreach net [$block getNets] {
  set id [$net getId]
  if {[info exists start_wire($id)] && $start_wire($id) ne [wire_key $net]} {
    incr rerouted
  }
}
utl::info FLW 846 "Nets routed again: [llength $touched] with their wires taken off, $rerouted start nets changed in all."
utl::info FLW 847 [format "New paths, estimated: worst setup slack %.3f ns, worst hold slack %.3f ns." \
  $estimated_setup $estimated_hold]
utl::info FLW 847 [format "New paths, extracted: worst setup slack %.3f ns, worst hold slack %.3f ns." \
  $worst_setup $worst_hold]
utl::info FLW 848 [format "New nets: worst slew %.3f ns at %s." $worst_slew $slew_pin]

# Cell list
set listing [open $::env(REPORTS_DIR)/5_5_eco1_cells.txt w]
foreach inst $new_cells {
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  puts $listing [format "added    %-18s %-36s %9.2f %9.2f  %s" [[$inst getMaster] getName] \
    [plain [$inst getName]] {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
    [plain [$output getName]]]
}
foreach name $removed_fillers {
  puts $listing "removed  $name"
}
close $listing

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
