# ============================================================================
# placement_guides.tcl : regions that hold each unit near its pins
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Front-end strips are sized for this density. The keep-out, the hard
# blockage on the core's south-west corner, bounds the west strip from below.
set strip_density 0.6
set keepout_top   $core_y0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    set keepout_top [ord::dbu_to_microns [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# One region and group for each unit; a unit's cells may only stand inside
# its boxes.
proc guide {name box} {
  set members $::unit_cells($name)
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set area [expr {$area + [cell_area $inst]}]
  }
  odb::dbStringProperty_create [ord::get_db_block] guide_$name $box
  set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  utl::info FLW 731 [format "Guide %s holds %d cells, %.0f%% of {%.1f %.1f %.1f %.1f}." \
    $name [llength $members] $fill $x0 $y0 $x1 $y1]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Registers carry the path of their unit in the flat netlist. Each channel's
# registers in the register file (enable, taps and their clock gate) join
# that channel's front end, which alone reads them, so that only the shared
# write bus runs from the south strip to the front ends. The record
# registers of the north channels (24 to 47) join their front ends too: left
# free, they stood in the band west of the array beside the west channels'
# records, and every north channel's hits went down the west strip to them
# and back up to the zero-suppressor, a third of the wires that cross the
# band (layout runs 44 and 62).
array set engine_macro {}
array set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[regexp {^g_hist\\?\[(\d+)\\?\][./]} $name -> engine]} {
      set engine_macro($engine) $inst
    } elseif {[regexp {^u_derand[./]} $name]} {
      set derandomizer_macro $inst
    }
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[regexp {^g_hist\\?\[(\d+)\\?\][./]} $name -> engine]} {
    set unit_of($inst) engine_$engine
  } elseif {[regexp {^u_fe[./]g_chan\\?\[(\d+)\\?\][./]} $name -> channel]} {
    set unit_of($inst) front_end_$channel
  } elseif {[regexp {^u_fe[./]record_(fine|hit)\\?\[(\d+)\\?\]} $name -> kind bit] &&
            [set channel [expr {$kind eq "fine" ? $bit / 3 : $bit}]] >= 24} {
    set unit_of($inst) front_end_$channel
  } elseif {[regexp {^(u_zs|u_packer)[./]} $name]} {
    set unit_of($inst) readout_packer
  } elseif {[regexp {^u_derand[./]} $name]} {
    set unit_of($inst) derandomizer
  } elseif {[regexp {^u_readout[./]} $name]} {
    set unit_of($inst) output_port
  } elseif {[regexp {^u_regs[./]g_channel\\?\[(\d+)\\?\][./]} $name -> channel]} {
    set unit_of($inst) front_end_$channel
  } elseif {[regexp {^(u_spi|u_regs|u_mbist|u_rst_sync)} $name]} {
    set unit_of($inst) control
  } else {
    lappend unnamed $inst
  }
}

# The logic that synthesis leaves unnamed joins a unit when every unit it
# touches is that one, through nets of a few pins only, so that resets,
# scan enable and wide buses tie nothing together. Repeated passes follow
# the cones between registers.
set small_net 16
for {set pass 0} {$pass < 12} {incr pass} {
  set left {}
  set joined 0
  foreach inst $unnamed {
    set units {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $small_net} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {[info exists unit_of($other)]} {
          lappend units $unit_of($other)
        }
      }
    }
    set units [lsort -unique $units]
    if {[llength $units] == 1} {
      set unit_of($inst) [lindex $units 0]
      incr joined
    } else {
      lappend left $inst
    }
  }
  set unnamed $left
  if {$joined == 0} {
    break
  }
}

# Two groups of the cells that touch more than one unit are placed by rule.
# The register file's readback multiplexers touch one engine's read data, or
# the two engines' of one channel, and the register file's select lines.
# Placed freely, they gathered at the channels' west mouths and led every
# engine's raw read data out through them; they join the engine, so that a
# channel sends out the multiplexed bits. Engines 2k and 2k+1 face the same
# channel. The logic between the front ends' record registers and the
# zero-suppressor, which touches no other unit, joins the zero-suppressor.
proc units_touched {inst limit} {
  upvar 1 unit_of unit_of
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $limit} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {[info exists unit_of($other)]} {
        lappend units $unit_of($other)
      }
    }
  }
  return [lsort -unique $units]
}

set left {}
set readback 0
foreach inst $unnamed {
  set units    [units_touched $inst $small_net]
  set engines  [lmap unit [lsearch -all -inline -regexp $units {^engine_\d+$}] {string range $unit 7 end}]
  set others   [lsearch -all -inline -not -regexp $units {^engine_\d+$}]
  set channels [lsort -unique [lmap engine $engines {expr {$engine / 2}}]]
  if {[llength $channels] == 1 && $others in {{} control}} {
    set unit_of($inst) engine_[lindex [lsort -integer $engines] 0]
    incr readback
  } else {
    lappend left $inst
  }
}
set unnamed $left

set left {}
set readout 0
foreach inst $unnamed {
  set units [units_touched $inst $small_net]
  set rest  [lsearch -all -inline -not -regexp $units {^(front_end_\d+|readout_packer)$}]
  if {"readout_packer" in $units && [llength $rest] == 0} {
    set unit_of($inst) readout_packer
    incr readout
  } else {
    lappend left $inst
  }
}
set unnamed $left
utl::info FLW 736 "$readback readback cells joined their engine, $readout cells the zero-suppressor."

array set ::unit_cells {}
array set unit_area {}
foreach inst [array names unit_of] {
  lappend ::unit_cells($unit_of($inst)) $inst
  if {![info exists unit_area($unit_of($inst))]} {
    set unit_area($unit_of($inst)) 0.0
  }
  set unit_area($unit_of($inst)) [expr {$unit_area($unit_of($inst)) + [cell_area $inst]}]
}
utl::info FLW 732 "[llength $unnamed] cells belong to no single unit."

# ----------------------------------------------------------------------------
# Histogram engines
# ----------------------------------------------------------------------------

# Each engine takes the half of its channel at its macro's pin edge: above a
# mirrored macro, below an upright one.
set channel_half [expr {$::env(MACRO_CHANNEL) / 2.0}]
foreach engine [lsort -integer [array names engine_macro]] {
  set inst $engine_macro($engine)
  lassign [macro_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set box [list $x0 $y1 $x1 [expr {$y1 + $channel_half}]]
  } else {
    set box [list $x0 [expr {$y0 - $channel_half}] $x1 $y0]
  }
  if {[info exists ::unit_cells(engine_$engine)]} {
    guide engine_$engine $box
  }
}

# ----------------------------------------------------------------------------
# Front ends
# ----------------------------------------------------------------------------

# Channels 0 to 23 share a strip along the west edge above the keep-out,
# channels 24 to 47 one along the north edge, each channel a slice in pad
# order. The strips' width follows the front end's cell area.
set channel_area 0.0
for {set channel 0} {$channel < 48} {incr channel} {
  if {[info exists unit_area(front_end_$channel)]} {
    set channel_area [expr {$channel_area + $unit_area(front_end_$channel)}]
  }
}
# The west strip starts level with the array's bottom halo, which leaves the
# band above the keep-out to the wires that turn round its corner.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set west_start $core_y1
foreach engine [array names engine_macro] {
  lassign [macro_box $engine_macro($engine)] x0 y0 x1 y1
  set west_start [expr {min($west_start, $y0 - $halo_y)}]
}
set west_start  [expr {max($west_start, $keepout_top)}]
set west_length [expr {$core_y1 - $west_start}]
set strip_width  [expr {$channel_area / $strip_density / ($west_length + $core_x1 - $core_x0)}]
set strip_width  [expr {min(max($strip_width, 60.0), 250.0)}]
set north_length [expr {$core_x1 - $core_x0 - $strip_width}]

for {set channel 0} {$channel < 48} {incr channel} {
  if {![info exists ::unit_cells(front_end_$channel)]} {
    continue
  }
  if {$channel < 24} {
    set slice [expr {$west_length / 24.0}]
    set y0 [expr {$west_start + $channel * $slice}]
    set box [list $core_x0 $y0 [expr {$core_x0 + $strip_width}] [expr {$y0 + $slice}]]
  } else {
    set slice [expr {$north_length / 24.0}]
    set x0 [expr {$core_x0 + $strip_width + ($channel - 24) * $slice}]
    set box [list $x0 [expr {$core_y1 - $strip_width}] [expr {$x0 + $slice}] $core_y1]
  }
  guide front_end_$channel $box
}

# ----------------------------------------------------------------------------
# Readout and control
# ----------------------------------------------------------------------------

# The zero-suppressor and packer sit in the north between the two front-end
# strips, west of the derandomizer; its own logic lies at its pin edge.
set array_top $core_y0
set array_x0  $core_x1
set array_x1  $core_x0
foreach engine [array names engine_macro] {
  lassign [macro_box $engine_macro($engine)] x0 y0 x1 y1
  set array_top [expr {max($array_top, $y1)}]
  set array_x0  [expr {min($array_x0, $x0)}]
  set array_x1  [expr {max($array_x1, $x1)}]
}
lassign [macro_box $derandomizer_macro] derand_x0 derand_y0 derand_x1 derand_y1
set margin 20.0

if {[info exists ::unit_cells(readout_packer)]} {
  guide readout_packer [list [expr {$core_x0 + $strip_width + $margin}] [expr {$array_top + $margin}] \
    [expr {$derand_x0 - $margin}] [expr {$core_y1 - $strip_width - $margin}]]
}
if {[info exists ::unit_cells(derandomizer)]} {
  guide derandomizer [list $derand_x0 [expr {$derand_y0 - 90.0}] \
    $derand_x1 [expr {$derand_y0 - 10.0}]]
}

# Output registers at the east pads, east of the array.
if {[info exists ::unit_cells(output_port)]} {
  guide output_port [list [expr {$array_x1 + $margin}] [expr {$core_y0 + $margin}] \
    $core_x1 [expr {$derand_y0 - 90.0 - $margin}]]
}

# SPI, registers, MBIST and reset synchronizers in the strip south of the
# array, east of the keep-out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set array_bottom $core_y1
foreach engine [array names engine_macro] {
  lassign [macro_box $engine_macro($engine)] x0 y0 x1 y1
  set array_bottom [expr {min($array_bottom, $y0)}]
}
set south_top [expr {$array_bottom - $halo_y}]
if {[info exists ::unit_cells(control)]} {
  guide control [list $array_x0 $core_y0 $core_x1 $south_top]
}

# The strip between the keep-out and the west column's line carries the
# wires from the south strip round the keep-out's corner to the west front
# ends and the channels' west ends. Global placement keeps logic out of it.
set keepout_x1 [expr {$core_x0 + 250.0}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    set keepout_x1 [ord::dbu_to_microns [$box xMax]]
  }
}
create_blockage -region [list $keepout_x1 $core_y0 [expr {$array_x0 - $halo_x}] $keepout_top] -soft

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The gap between the two macro columns, and the strip below it down to the
# clock pad, are kept clear of placed logic for the clock trunk that comes
# later. The blockage is soft: global placement keeps out, while the
# legaliser and the tree's buffers may still use it. A partial blockage
# there was overfilled, and legalisation threw its excess 800 um away.
set gap_x0 $core_x1
set gap_x1 $core_x0
foreach engine {0 6} {
  lassign [macro_box $engine_macro($engine)] x0 y0 x1 y1
  if {$engine == 0} {
    set gap_x0 $x1
  } else {
    set gap_x1 $x0
  }
}
create_blockage -region [list $gap_x0 $core_y0 $gap_x1 $array_top] -soft
