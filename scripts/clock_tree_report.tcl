# ============================================================================
# clock_tree_report.tcl : clock insertion and skew at each corner
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root  [file normalize [file join [file dirname [info script]] ..]]
set def_file      [setting CLOCK_DEF ""]
set spef_file     [setting CLOCK_SPEF ""]
set sdc_file      [setting CLOCK_SDC [file join $project_root constraints func.sdc]]
set max_insertion [setting CLOCK_MAX_INSERTION 3.5]
set max_skew      [setting CLOCK_MAX_SKEW 0.6]
set clock_name    clk

if {$def_file eq ""} {
  puts "CLOCK_DEF names no layout."
  exit 2
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram.lef

define_corners slow typ fast
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
dict for {corner names} $corner_files {
  lassign $names cells pads macro
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  read_liberty -corner $corner $sram_dir/lib/${sram}_$macro.lib
}

read_def $def_file

# ----------------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------------

# The mode's own SDC gives the clock, its case analysis and the board's
# driver at the clk pad. Derates are taken off, so that the insertion is the
# nominal one at each corner.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# A given SPEF is read as it is. A routed layout is otherwise extracted here
# with the platform's rules, as sign-off does, and a placed one estimated.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file join [file dirname [file normalize $def_file]] clock_tree_report.spef]
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flops and the SRAMs' clock pins. Every sink in this kit takes the rising
# edge at its pin. A falling-edge register is a rising one behind an
# inverter, and its latency counts from the pad's falling edge.
set macro_clocks {}
foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$sram] 0]] {
  if {[get_property $lib_pin is_clock]} {
    lappend macro_clocks [get_property $lib_pin name]
  }
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
  foreach name $macro_clocks {
    lappend sinks [get_pins [get_full_name $macro]/$name]
  }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Late arrivals of a transition at a pin for each corner, with the edge of
# the clock at its source.
proc arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
      continue
    }
    if {$name eq $::clock_name} {
      dict set found $corner $mark [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# Latency of the rising edge at a sink, counted from the same clock edge at
# the clk pad pin, so that the board's driver and the bond pad stay outside
# the figure.
proc sink_latency {pin} {
  set found {}
  dict for {corner edges} [arrivals $pin rise] {
    dict for {mark time} $edges {
      set start [dict get $::pad_arrival $corner $mark]
      dict set found $corner [list [expr {$time - $start}] $mark]
    }
  }
  return $found
}

proc group_of {pin mark} {
  set name [get_full_name $pin]
  if {[string match *$::sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return macros
  }
  if {[regexp {^u_readout\.} $name]} {
    return output
  }
  if {$mark eq "v"} {
    return falling
  }
  return rising
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrivals are computed once, before the paths are read.
report_checks -path_delay max -group_path_count 1 > /dev/null

# The pad pin is the input of the clk pad cell, behind the bond pad.
set pad_pin ""
foreach pin [get_pins -of_objects [get_nets $clock_name]] {
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set pad_pin $pin
  }
}
set pad_arrival {}
foreach transition {rise fall} mark {^ v} {
  dict for {corner edges} [arrivals $pad_pin $transition] {
    if {[dict exists $edges $mark]} {
      dict set pad_arrival $corner $mark [dict get $edges $mark]
    }
  }
}

set corners {slow typ fast}
array set arrival {}
set counted 0
foreach pin $sinks {
  set latencies [sink_latency $pin]
  if {![dict size $latencies]} {
    continue
  }
  incr counted
  foreach corner $corners {
    if {![dict exists $latencies $corner]} {
      continue
    }
    lassign [dict get $latencies $corner] time mark
    set group [group_of $pin $mark]
    lappend arrival($corner,all) [list $time [get_full_name $pin]]
    lappend arrival($corner,$group) [list $time [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "Clock $clock_name from its pad pin, $counted sinks, $parasitics, no derates"
puts [format "Limits: insertion %.3f ns, skew %.3f ns" $max_insertion $max_skew]
puts ""
puts [format "%-6s %-9s %6s %9s %9s %9s %9s" Corner Group Sinks "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]

set failed 0
foreach corner $corners {
  foreach group {falling rising macros output all} {
    if {![info exists arrival($corner,$group)]} {
      continue
    }
    set sorted [lsort -real -index 0 $arrival($corner,$group)]
    set times  [lmap item $sorted {lindex $item 0}]
    set low    [lindex $times 0]
    set high   [lindex $times end]
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-6s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $corner $group [llength $times] \
      $low $mean $high [expr {$high - $low}]]
    if {$group eq "all"} {
      set spread [expr {$high - $low}]
      set verdict PASS
      if {$high > $max_insertion || $spread > $max_skew} {
        set verdict FAIL
        set failed 1
      }
      puts [format "CLOCK %s insertion %.3f skew %.3f %s (earliest %s, latest %s)" \
        $corner $high $spread $verdict [lindex $sorted 0 1] [lindex $sorted end 1]]
    }
  }
}

if {$failed} {
  puts "CLOCK FAIL: a corner misses the insertion or skew limit."
  exit 1
}
puts "CLOCK PASS"
exit 0
