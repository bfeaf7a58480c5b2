# ============================================================================
# cts_balance.tcl : ribs and gated branches padded to one latency
# ============================================================================

# The tree builder balances each rib and each gated branch on its own. Here
# every rib, and every clock gate on the gate ribs, is brought to the latest
# of them by buffers ahead of it. Latency is taken at each register's active
# edge at the slow corner, so a falling-edge rib comes out shorter by the
# pad's slower falling edge.
set block [ord::get_db_block]
set ::half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set ::pad_master  sg13g2_buf_4
set pad_step      0.11
set tolerance     0.04

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Clock pins of the registers and macros that a net reaches through buffers,
# inverters and clock gates. The SPI clock multiplexer is not followed,
# since its registers take spi_sclk in the functional modes.
proc net_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|slgcp)} [get_property $cell ref_name]]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {[llength $next]} {
            lappend nets $next
          }
        }
      } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Middle of the latencies of a group's sinks. The SPI registers take
# spi_sclk in this mode, so their clk latency is the multiplexer's clk
# input plus the time from its spi_sclk input to them; the one on the
# falling edge of spi_sclk is left out.
proc middle {group} {
  set offset [expr {[string match clock_falling_* $group] ? $::half_period : 0.0}]
  if {$group eq "spi"} {
    set offset [expr {[get_property $::spi_input arrival_max_rise] \
      - [get_property $::spi_clock_input arrival_max_rise]}]
  }
  set low  ""
  set high ""
  foreach pin $::sinks($group) {
    set arrival [get_property $pin arrival_max_rise]
    if {$group eq "spi" && $arrival > $::spi_half_period} {
      continue
    }
    set time [expr {$arrival - $offset}]
    if {$low eq "" || $time < $low} {
      set low $time
    }
    if {$high eq "" || $time > $high} {
      set high $time
    }
  }
  set ::window($group) [list $low $high]
  if {$low eq ""} {
    return ""
  }
  return [expr {($low + $high) / 2.0}]
}

# Buffers ahead of an input pin, placed at its cell.
proc pad_pin {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr ::pad_count]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_master] $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $net
    $iterm connect $net
  }
  $inst setDoNotTouch $touch
}

# Where a rib's padding goes: ahead of the tree builder's first buffer when
# the rib net has that one load, so that the pads stand out in the rib
# rather than in the trunk gap, else ahead of the rib buffer.
proc rib_entry {name} {
  set head [[ord::get_db_block] findInst ${name}_buf]
  set loads {}
  foreach iterm [[[$head findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      return [lindex $loads 0]
    }
  }
  return [$head findITerm A]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is a rib, padded ahead of its tree, or a clock gate on a gate
# rib, padded at its clock pin.
array set ::sinks {}
array set entry {}
array set gates_on {}
set ::pad_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clock_(rib|falling|output)_[^_]+(_[ew][12])?$} $name]} {
    set ::sinks($name) [net_sinks [get_nets $name]]
    set entry($name) [rib_entry $name]
  } elseif {[regexp {^clock_gate_[^_]+_[ew][12]$} $name]} {
    set nets [list $net]
    while {[llength $nets]} {
      set tree_net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$tree_net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend nets [[$cell findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          set group [$cell getName]
          lappend gates_on($name) $group
          set output [get_nets -of_objects [get_pins -of_objects [sta::db_inst_to_sta $cell] \
            -filter "direction == output"]]
          set ::sinks($group) [net_sinks $output]
          set entry($group) $iterm
        }
      }
    }
  }
}

set spi_mux [$block findInst u_spi_clk_mux.u_cell]
if {$spi_mux ne "NULL"} {
  set ::spi_input       [get_pins u_spi_clk_mux.u_cell/A0]
  set ::spi_clock_input [get_pins u_spi_clk_mux.u_cell/A1]
  set ::spi_half_period [expr {[get_property [get_clocks spi_sclk] period] / 2.0}]
  set ::sinks(spi) [net_sinks [get_nets clock_spi]]
  set entry(spi) [$spi_mux findITerm A1]
}

# ----------------------------------------------------------------------------
# Padding rounds
# ----------------------------------------------------------------------------

# A gate rib is first padded at its foot by what its latest gate lacks, so
# that each gate then needs only a few buffers of its own.
estimate_parasitics -placement
set target ""
foreach group [array names ::sinks] {
  set value [middle $group]
  if {$value ne "" && ($target eq "" || $value > $target)} {
    set target $value
  }
}
foreach name [array names gates_on] {
  set latest ""
  foreach group $gates_on($name) {
    set value [middle $group]
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  set count [expr {int(($target - $latest) / $pad_step)}]
  if {$latest ne "" && $count > 0} {
    pad_pin [rib_entry $name] $count
  }
}
detailed_placement

# The target stays the latest group's middle before any padding, so that
# later rounds only make up for the step size.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  array unset centre
  foreach group [array names ::sinks] {
    set value [middle $group]
    if {$value ne ""} {
      set centre($group) $value
    }
  }

  set added 0
  foreach group [lsort [array names centre]] {
    set count [expr {int(round(($target - $centre($group)) / $pad_step))}]
    if {$target - $centre($group) > $tolerance && $count > 0} {
      pad_pin $entry($group) $count
      incr added $count
    }
  }
  utl::info FLW 771 [format "Round %d: groups centred at up to %.3f ns, %d pad buffers added." \
    $round $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}

foreach group [lsort [array names centre]] {
  if {[regexp {^(clock_|spi)} $group]} {
    lassign $::window($group) low high
    utl::info FLW 772 [format "%-22s %5d sinks  %.3f to %.3f ns" $group \
      [llength $::sinks($group)] $low $high]
  }
}

foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
