# ============================================================================
# pad_ring.tcl : pad ring, bond pads and I/O fillers
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_size [ord::dbu_to_microns [$die xMax]]

# The procedures below read these, and hooks run inside a procedure, so
# they live in the global namespace.
set bond_size     $::env(IO_BONDPAD_SIZE)
set ring_offset   [expr {$bond_size + $::env(IO_SEALRING_OFFSET)}]
set pad_length    $::env(IO_LENGTH)
set ::pad_width   $::env(IO_WIDTH)
set ::die_size    $die_size
set ::row_start   [expr {$ring_offset + $pad_length}]
set ::row_end     [expr {$die_size - $::row_start}]
set ::supply_gap  $::env(IO_SUPPLY_GAP)

# ----------------------------------------------------------------------------
# Supply nets of the ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# ----------------------------------------------------------------------------
# Pads by port and by supply
# ----------------------------------------------------------------------------

# Each signal pad is found through the net of its port, so the ring follows
# the ports whatever the pad instances are called.
array set ::pad_of_port {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set ::pad_of_port([$bterm getName]) [[$iterm getInst] getName]
    }
  }
}

# Supply pads carry their side in the instance name (u_pad_vdd_west).
array set ::supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    continue
  }
  if {![regexp -nocase {_(north|east|south|west|[nesw])[0-9]*[._/]} [$inst getName] -> side]} {
    utl::error FLW 701 "Supply pad [$inst getName] names no side."
  }
  set side [string index [string tolower $side] 0]
  lappend ::supply_pads($side,[string toupper $kind]) [$inst getName]
}

# ----------------------------------------------------------------------------
# Order of each side
# ----------------------------------------------------------------------------

# West and north run from the south-west corner outwards, east bottom to top,
# south left to right. Supply names stand for the next supply pad of that kind.
set west {VDD VSS}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend west "hit_in\[$bit\]"
}

set north {}
for {set bit 24} {$bit < 36} {incr bit} {
  lappend north "hit_in\[$bit\]"
}
lappend north VDD VSS
for {set bit 36} {$bit < 48} {incr bit} {
  lappend north "hit_in\[$bit\]"
}

set east {}
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14 15}} supplies {{IOVDD IOVSS} {VDD dout_clk VSS} {IOVDD IOVSS} {}} {
  foreach bit $group {
    lappend east "dout\[$bit\]"
  }
  lappend east {*}$supplies
}
lappend east dout_frame

set south {
  IOVSS test_mode scan_en rst_n VSS fc_bcr fc_cal VDD clk VSS
  spi_sclk spi_cs_n VDD spi_mosi IOVDD spi_miso IOVSS IOVDD
}

# ----------------------------------------------------------------------------
# Positions along a side
# ----------------------------------------------------------------------------

proc is_supply {item} {
  return [expr {$item in {VDD VSS IOVDD IOVSS}}]
}

# A side without an anchor is packed from its start, with the filler gap on
# both sides of each supply pad. A side with an anchor spreads its pads at the
# widest whole pitch that keeps the anchor pad centred on the side.
proc pad_positions {items anchor} {
  global row_start row_end pad_width supply_gap die_size

  set positions {}
  if {$anchor eq ""} {
    set position $row_start
    set previous ""
    foreach item $items {
      if {$previous ne "" || [is_supply $item]} {
        if {[is_supply $item] || [is_supply $previous]} {
          set position [expr {$position + $supply_gap}]
        }
      }
      lappend positions $position
      set position [expr {$position + $pad_width}]
      set previous $item
    }
    if {$position + ([is_supply $previous] ? $supply_gap : 0) > $row_end} {
      utl::error FLW 702 "Pads overrun the side by [expr {$position - $row_end}] um."
    }
    return $positions
  }

  set index  [lsearch -exact $items $anchor]
  set centre [expr {floor($die_size / 2.0 - $pad_width / 2.0)}]
  set before $index
  set after  [expr {[llength $items] - 1 - $index}]
  set room   [expr {min($centre - $row_start, $row_end - $centre - $pad_width)}]
  set pitch  [expr {floor($room / max($before, $after))}]
  if {$pitch < $pad_width + $supply_gap} {
    utl::error FLW 703 "No room to spread the pads around $anchor."
  }
  for {set slot 0} {$slot < [llength $items]} {incr slot} {
    lappend positions [expr {$centre + ($slot - $index) * $pitch}]
  }
  return $positions
}

proc place_side {row side items anchor} {
  global pad_of_port supply_pads
  array set used {}
  foreach item $items position [pad_positions $items $anchor] {
    if {[is_supply $item]} {
      set key $side,$item
      if {![info exists used($key)]} {
        set used($key) 0
      }
      set name [lindex $supply_pads($key) $used($key)]
      if {$name eq ""} {
        utl::error FLW 704 "Side $side has too few $item pads."
      }
      incr used($key)
    } else {
      set name $pad_of_port($item)
    }
    place_pad -row $row -location $position $name
  }
}

place_side IO_WEST  w $west  ""
place_side IO_NORTH n $north ""
place_side IO_EAST  e $east  dout_clk
place_side IO_SOUTH s $south clk

# ----------------------------------------------------------------------------
# Corners, fillers, bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 -$bond_size]

# Ports sit on the bond pads of their signal pads.
set terminals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
    set iterm [$inst findITerm pad]
    if {[$iterm getNet] ne "NULL"} {
      lappend terminals [$inst getName]/pad
    }
  }
}
place_io_terminals $terminals

# The pad placer marks the signal nets of the pads special, which takes them
# out of timing; they are plain nets again. The nets between ports and pads
# must never get a buffer, which timing-driven placement would otherwise add.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    $net clearSpecial
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

remove_io_rows
