# ============================================================================
# readout_window.tcl : centre the readout words in their window
# ============================================================================

# Each word and dout_frame must reach its pad within 1.5 ns of dout_clk's
# edge on either side (specification, section 12). Hold repair pads
# endpoints whose hold it finds narrow, and on layout run 74 the last
# repair's padding put 0.1 to 0.5 ns of delay cells on every readout path,
# after the repairs before it had left them centred: dout[5] went from
# +0.59 ns of setup and +0.72 ns of hold at sign-off to +0.098 and +1.07.
# The last repair, after its own hold repair, takes delay cells off each
# readout path while that raises the smaller of the port's two slacks and
# keeps hold above ECO_READOUT_HOLD_FLOOR.

proc readout_path_hold_cells {path_end} {
  # Delay cells that hold repair put on the path, with their delay from the
  # arrival at each pin. Its plain buffers stay: one may be driving the
  # long wire to the pad.
  set cells {}
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/X$} $pin -> inst] && $previous_pin eq "$inst/A"
        && [string match sg13g2_dlygate* [get_property [get_cells $inst] ref_name]]} {
      lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return $cells
}

proc readout_slacks {port} {
  set setup [lindex [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] 0]
  set hold  [lindex [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 870 "Readout port $port has no timed setup or hold path."
  }
  return [list $setup [get_property $setup slack] [get_property $hold slack]]
}

# Take a buffer out by odb: its loads move to its input's net. remove_buffers
# is not used, since with an empty or unmatched list it strips every buffer.
proc readout_remove_buffer {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 871 "Readout hold cell $name not found."
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getBTerms] ne ""} {
    utl::error FLW 872 "Readout hold cell $name has no plain input and output nets."
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  set undo [list $name [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    $input [$output getName] $loads]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $undo
}

# Put a taken cell back where it stood, with its loads.
proc readout_restore_buffer {block undo} {
  lassign $undo name master location orient input output_name loads
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc readout_ports {} {
  set bits [lsort -integer [lmap port [get_ports {dout[*]}] {
    regsub {^dout\[(\d+)\]$} [get_full_name $port] {\1}
  }]]
  return [concat [lmap bit $bits {string cat "dout\[$bit\]"}] dout_frame]
}

# Sign-off's slacks at the readout ports, worst of every corner of the
# functional mode, from the facts of its timing run.
proc readout_signoff_slacks {timing} {
  set slacks [dict create]
  foreach facts [glob $timing/func/*/sta.tsv] {
    set input [open $facts]
    while {[gets $input line] >= 0} {
      lassign [split $line \t] kind side check - slack endpoint
      if {$kind ne "slack" || $check ni {{output setup} {output hold}}} continue
      set key [list $endpoint $side]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
    close $input
  }
  return $slacks
}

# The last repair times setup on the slow corner's wires with the fill as
# grounded shapes, and there the readout ports read differently from
# sign-off's own wires: on layout run 74, dout[5]'s setup +0.83 ns against
# +0.59 ns, its hold +0.43 ns against +0.72 ns, since the fill loads the
# forwarded clock's drivers more than the data's. Both extractions bound
# the floating fill, so the step judges each port by the worse of the two
# views: before any change it takes, for each port, how much sign-off's
# view is below the repair's, and counts that against the repair's figures.
proc readout_view_offsets {timing} {
  set signoff [readout_signoff_slacks $timing]
  set offsets [dict create]
  foreach port [readout_ports] {
    if {![dict exists $signoff [list $port max]] || ![dict exists $signoff [list $port min]]} {
      utl::error FLW 875 "Sign-off's timing facts in $timing give no setup or hold slack for $port."
    }
    lassign [readout_slacks $port] - setup hold
    dict set offsets $port [list \
      [expr {min(0.0, [dict get $signoff [list $port max]] - $setup)}] \
      [expr {min(0.0, [dict get $signoff [list $port min]] - $hold)}]]
  }
  return $offsets
}

# One change to a delay cell: taken out, or swapped for a faster delay
# cell. Returns what undoes it.
proc readout_apply {block change} {
  lassign $change name master_name
  if {$master_name eq ""} {
    return [list remove [readout_remove_buffer $block $name]]
  }
  set inst [$block findInst $name]
  set old [$inst getMaster]
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    utl::error FLW 876 "Readout hold cell $name cannot take $master_name."
  }
  return [list swap $name $old]
}

proc readout_undo {block undo} {
  if {[lindex $undo 0] eq "remove"} {
    readout_restore_buffer $block [lindex $undo 1]
  } else {
    [$block findInst [lindex $undo 1]] swapMaster [lindex $undo 2]
  }
}

# Delay cells from the slowest to the fastest
set ::readout_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

proc readout_window_balance {block offsets floor} {
  set changed 0
  foreach port [readout_ports] {
    lassign [dict get $offsets $port] setup_offset hold_offset
    lassign [readout_slacks $port] path setup hold
    set setup [expr {$setup + $setup_offset}]
    set hold  [expr {$hold + $hold_offset}]
    set before [list $setup $hold]
    set changes {}
    while {1} {
      # Each delay cell on the path may go, or become a faster delay cell.
      # Every such change is timed and undone; the one that raises
      # min(setup, hold) most, with hold above its floor, is kept.
      set options {}
      foreach cell [readout_path_hold_cells $path] {
        set name [lindex $cell 0]
        set master [[[$block findInst $name] getMaster] getName]
        lappend options [list $name ""]
        foreach faster [lrange $::readout_delay_cells \
                          [expr {[lsearch $::readout_delay_cells $master] + 1}] end] {
          lappend options [list $name $faster]
        }
      }
      set best ""
      set best_min [expr {min($setup, $hold) + 0.005}]
      foreach option $options {
        set undo [readout_apply $block $option]
        lassign [readout_slacks $port] - new_setup new_hold
        set new_setup [expr {$new_setup + $setup_offset}]
        set new_hold  [expr {$new_hold + $hold_offset}]
        readout_undo $block $undo
        if {$new_hold >= $floor && min($new_setup, $new_hold) > $best_min} {
          set best $option
          set best_min [expr {min($new_setup, $new_hold)}]
        }
      }
      if {$best eq ""} break
      readout_apply $block $best
      lappend changes [expr {[lindex $best 1] eq "" ? "[lindex $best 0] out" : [join $best " to "]}]
      incr changed
      lassign [readout_slacks $port] path setup hold
      set setup [expr {$setup + $setup_offset}]
      set hold  [expr {$hold + $hold_offset}]
    }
    utl::info FLW 873 [format "%s: setup %+.3f ns, hold %+.3f ns, worse of both views; was %+.3f, %+.3f%s" \
      $port $setup $hold {*}$before [expr {[llength $changes] ? "; [join $changes {, }]" : ""}]]
  }
  utl::info FLW 874 "Changed $changed delay cells on the readout paths."
}
