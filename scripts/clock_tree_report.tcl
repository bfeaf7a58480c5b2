# ============================================================================
# clock_tree_report.tcl : insertion and skew of every clock tree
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
set spef_dir      [setting CLOCK_SPEF_DIR ""]
set modes         [setting CLOCK_MODES "func shift mbist"]
set mode          [setting CLOCK_MODE ""]
set max_insertion [setting CLOCK_MAX_INSERTION 3.5]
set max_skew      [setting CLOCK_MAX_SKEW 0.6]
set corners       {slow typ fast}

if {$def_file eq ""} {
  puts "CLOCK_DEF names no layout."
  exit 2
}
if {![file readable $def_file]} {
  puts "CLOCK_DEF $def_file cannot be read."
  exit 2
}

set platform  [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir  [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram.lef]

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# One session per mode
# ----------------------------------------------------------------------------

# A session holds the constraints of one mode only, so this script runs
# itself once for each mode with CLOCK_MODE set, and then judges the trees
# that those sessions report.
if {$mode eq ""} {
  set parasitics ""
  if {$spef_file eq "" && $spef_dir eq ""} {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $def_file
    if {[routed]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set spef_file [file join [file dirname [file normalize $def_file]] clock_tree_report.spef]
      write_spef $spef_file
      set ::env(CLOCK_SPEF) $spef_file
      set parasitics "Parasitics extracted from the routed wires into $spef_file"
    }
  }

  set reports {}
  set codes {}
  foreach name $modes {
    set ::env(CLOCK_MODE) $name
    set code 0
    if {[catch {exec openroad -no_splash -exit [file normalize [info script]] 2>@1} output options]} {
      set code 2
      lassign [dict get $options -errorcode] kind pid status
      if {$kind eq "CHILDSTATUS"} {
        set code $status
      }
    }
    dict set reports $name $output
    dict set codes $name $code
  }

  puts ""
  if {$parasitics ne ""} {
    puts $parasitics
  }
  puts "Insertion counts from the clock's edge at its pad pin to each sink. The views"
  puts "take every sink at its active edge (active, judged), at its own rising"
  puts "transition (pin rise) or at the clock's rising edge (clock rise). The sign-off"
  puts "view takes flops at the edge that launches Q and latches at the edge that"
  puts "opens them, leaves out gates and macro pins, and counts midway between early"
  puts "and late arrival from the clock's edge at the port."

  set failed {}
  set worst {}
  dict for {name output} $reports {
    set lines [split $output \n]
    if {[lindex $lines end] eq "child process exited abnormally"} {
      set lines [lrange $lines 0 end-1]
    }
    set start [lsearch -regexp $lines "^Mode $name "]
    set end   [lsearch -regexp $lines "^MODE $name (PASS|FAIL)"]
    if {$start < 0 || $end < 0} {
      set start [expr {max([llength $lines] - 20, 0)}]
      set end   end
      lappend failed "mode $name ended without its verdict (status [dict get $codes $name])"
    } elseif {[regexp {^MODE \S+ FAIL: (.*)$} [lindex $lines $end] -> reason]} {
      lappend failed "$name: $reason"
    }
    puts ""
    foreach line [lrange $lines $start $end] {
      puts $line
    }
    foreach line $lines {
      if {![regexp {^TREE (\S+) (\S+) (\S+) sinks \d+ insertion \S+ to (\S+) skew (\S+) \S+ \(earliest (\S+), latest (\S+)\)$} \
          $line -> tree_mode clock corner high spread earliest latest]} {
        continue
      }
      if {![dict exists $worst $corner] || $high > [dict get $worst $corner insertion]} {
        dict set worst $corner insertion $high
      }
      if {![dict exists $worst $corner skew] || $spread > [dict get $worst $corner skew]} {
        dict set worst $corner skew $spread
        dict set worst $corner pins [list $earliest $latest]
      }
    }
  }

  puts ""
  puts "Largest insertion and skew over every tree, with the pins of the widest tree"
  puts [format "Limits: insertion %.3f ns, skew %.3f ns" $max_insertion $max_skew]
  set missed 0
  foreach corner $corners {
    if {![dict exists $worst $corner]} {
      puts "CLOCK $corner no tree reported FAIL"
      set missed 1
      continue
    }
    set high   [dict get $worst $corner insertion]
    set spread [dict get $worst $corner skew]
    set verdict PASS
    if {$high > $max_insertion || $spread > $max_skew} {
      set verdict FAIL
      set missed 1
    }
    puts [format "CLOCK %s insertion %.3f skew %.3f %s (earliest %s, latest %s)" \
      $corner $high $spread $verdict {*}[dict get $worst $corner pins]]
  }

  if {$missed} {
    puts "CLOCK FAIL: a corner misses the insertion or skew limit."
  }
  foreach reason $failed {
    puts "CLOCK FAIL: $reason"
  }
  if {$missed || [llength $failed]} {
    exit 1
  }
  puts "CLOCK PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}

define_corners {*}$corners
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

# The mode's own SDC gives the clocks, the case analysis and the board's
# driver at each clock pad. Derates are taken off, so that the insertion is
# the nominal one at each corner.
set sdc_file [file join $project_root constraints $mode.sdc]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# A SPEF folder holds one file per corner, named as sign-off names them
# (slow_1p08V_125C.spef), and a single SPEF serves every corner.
source $platform/setRC.tcl
if {$spef_dir ne ""} {
  set names {}
  dict for {corner files} $corner_files {
    set name [string map {sg13g2_stdcell_ ""} [lindex $files 0]].spef
    read_spef -corner $corner [file join $spef_dir $name]
    lappend names $name
  }
  set parasitics "SPEF [join $names {, }]"
} elseif {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {[routed]} {
  puts "Mode $mode: the routed layout needs CLOCK_SPEF or CLOCK_SPEF_DIR."
  exit 2
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Generated clocks are left out. dout_clk is defined on its output port and
# clocks no register.
set trees {}
foreach clock [all_clocks] {
  if {![$clock is_generated] && ![$clock is_virtual]} {
    lappend trees [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Clock pins by cell
# ----------------------------------------------------------------------------

# A sink is taken at the edge that its setup checks use: a flop captures and
# a latch closes there. The edge that starts each register's arc to its
# output is kept too, because sign-off takes registers there, and so takes
# a latch where it opens.
set clock_pins {}
foreach lib_cell [get_lib_cells */*] {
  set cell_name [get_name $lib_cell]
  if {[dict exists $clock_pins $cell_name]} {
    continue
  }
  set kind gates
  set checks {}
  set launches {}
  set passes {}
  foreach arcs [$lib_cell timing_arc_sets] {
    if {[$arcs from] eq "NULL"} {
      continue
    }
    set from  [[$arcs from] bus_name]
    set edges [lmap arc [$arcs timing_arcs] {$arc from_edge_name}]
    switch -- [$arcs role] {
      setup {
        dict lappend checks $from {*}$edges
      }
      "Reg Clk to Q" {
        set kind flops
        dict lappend launches $from {*}$edges
      }
      "Latch En to Q" {
        set kind latches
        dict lappend launches $from {*}$edges
      }
      combinational {
        dict set passes $from 1
      }
    }
  }
  if {[get_property $lib_cell is_memory]} {
    set kind macros
  }
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set pin_name [get_property $lib_pin name]
    set pin_kind $kind
    if {$kind eq "gates" && ![dict exists $passes $pin_name]} {
      set pin_kind other
    }
    set check_edges  [expr {[dict exists $checks $pin_name] ? [lsort -unique [dict get $checks $pin_name]] : {}}]
    set launch_edges [expr {[dict exists $launches $pin_name] ? [lsort -unique [dict get $launches $pin_name]] : {}}]
    dict set clock_pins $cell_name $pin_name [list $pin_kind $check_edges $launch_edges]
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrival of each transition at a pin, late or early, by clock, corner and
# the edge of the clock at its source.
proc clock_arrivals {pin {side max}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
        dict set found $clock $corner $transition $mark [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

report_checks -path_delay max -group_path_count 1 > /dev/null

# The pad pin is the input of the pad cell, behind the bond pad, so that the
# board's driver stays outside the figure. The port is where the clock's
# edges are defined.
set origins {}
foreach clock $trees {
  set source [get_full_name [lindex [[lindex [get_clocks $clock] 0] sources] 0]]
  set pad_pin ""
  foreach pin [get_pins -of_objects [get_nets $source]] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set pad_pin $pin
    }
  }
  if {$pad_pin eq ""} {
    puts "Mode $mode: clock $clock has no pad cell on $source."
    exit 2
  }
  dict set origins $clock pad_pin [get_full_name $pad_pin]
  foreach {where pin} [list pad $pad_pin port [sta::get_port_pin_error pin $source]] {
    set found [clock_arrivals $pin]
    foreach corner $corners {
      foreach transition {rise fall} mark {^ v} {
        if {![dict exists $found $clock $corner $transition $mark]} {
          puts "Mode $mode: no $transition arrival of $clock at [get_full_name $pin], $corner corner."
          exit 2
        }
        dict set origins $clock $where $corner $mark [dict get $found $clock $corner $transition $mark]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

array set latency {}
set counts {}
set undecided {}
set unclocked {}
set latch_pins {}
set spare_sinks {}
dict for {cell_name pins} $clock_pins {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell_name"] {
    foreach pin [get_pins -of_objects $instance] {
      set pin_name [get_property $pin lib_pin_name]
      if {![dict exists $pins $pin_name]} {
        continue
      }
      lassign [dict get $pins $pin_name] kind check_edges launch_edges
      set label [get_full_name $pin]
      set found [clock_arrivals $pin]
      set reached 0
      foreach clock [dict keys $found] {
        if {$clock in $trees} {
          set reached 1
        }
      }
      if {!$reached} {
        lappend unclocked $label
        continue
      }
      set early {}
      if {$kind in {flops latches}} {
        set early [clock_arrivals $pin min]
      }
      dict for {clock by_corner} $found {
        if {$clock ni $trees} {
          continue
        }
        if {[llength $check_edges] != 1} {
          lappend undecided "$clock $label: setup checks at edges {$check_edges}"
          continue
        }
        set edge $check_edges
        set marks {}
        foreach corner $corners {
          if {![dict exists $by_corner $corner $edge]} {
            lappend marks none
            continue
          }
          lappend marks {*}[dict keys [dict get $by_corner $corner $edge]]
        }
        set marks [lsort -unique $marks]
        if {[llength $marks] != 1 || $marks eq "none"} {
          lappend undecided "$clock $label: $edge at the pin reached from clock edges {$marks}"
          continue
        }
        set mark $marks

        set group $kind
        if {$kind eq "flops"} {
          set group [expr {$mark eq "v" ? "falling" : "rising"}]
          if {[regexp {^u_readout\.} $label]} {
            set group output
          }
        }
        dict incr counts [list $clock $group $edge $mark]
        if {$kind eq "latches"} {
          dict set latch_pins $clock $pin_name $mark
        }
        if {$kind eq "flops" && [string match spare_* $label]} {
          dict lappend spare_sinks $clock $label
        }

        foreach corner $corners {
          set pad [dict get $origins $clock pad $corner]
          set times [dict get $by_corner $corner]
          set time [expr {[dict get $times $edge $mark] - [dict get $pad $mark]}]
          # A clock gate is a cell of the tree, one stage above its flops,
          # and its enable is timed by the gating check. It is listed, and
          # is no sink.
          lappend latency($clock,$corner,$group) [list $time $label]
          if {$group ne "gates"} {
            lappend latency($clock,$corner,all) [list $time $label]
          }

          set rises {}
          if {[dict exists $times rise]} {
            dict for {from at} [dict get $times rise] {
              lappend rises [expr {$at - [dict get $pad $from]}]
            }
          }
          if {[llength $rises]} {
            lappend latency($clock,$corner,pin_rise) [list [tcl::mathfunc::max {*}$rises] $label]
          }
          set ups {}
          foreach transition {rise fall} {
            if {[dict exists $times $transition ^]} {
              lappend ups [expr {[dict get $times $transition ^] - [dict get $pad ^]}]
            }
          }
          if {[llength $ups]} {
            lappend latency($clock,$corner,clock_rise) [list [tcl::mathfunc::max {*}$ups] $label]
          }
          if {$kind in {flops latches} && [llength $launch_edges] == 1
              && [dict exists $times $launch_edges] && [dict exists $early $clock $corner $launch_edges]} {
            set port [dict get $origins $clock port $corner]
            set opens {}
            dict for {from at} [dict get $times $launch_edges] {
              if {[dict exists $early $clock $corner $launch_edges $from]} {
                set middle [expr {($at + [dict get $early $clock $corner $launch_edges $from]) / 2}]
                lappend opens [expr {$middle - [dict get $port $from]}]
              }
            }
            if {[llength $opens]} {
              lappend latency($clock,$corner,sign_off) [list [tcl::mathfunc::max {*}$opens] $label]
            }
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc spread {items} {
  set sorted [lsort -real -index 0 $items]
  set times  [lmap item $sorted {lindex $item 0}]
  set low    [lindex $times 0]
  set high   [lindex $times end]
  set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}] \
    [lindex $sorted 0 1] [lindex $sorted end 1]]
}

puts ""
puts "Mode $mode ([file tail $sdc_file]), clocks [join $trees {, }], $parasitics, no derates"
puts [format "Limits: insertion %.3f ns, skew %.3f ns" $max_insertion $max_skew]

set reasons {}
foreach label [lrange $unclocked 0 19] {
  puts "UNCLOCKED $mode $label"
}
if {[llength $unclocked]} {
  puts "UNCLOCKED $mode [llength $unclocked] clock pins reached by no clock FAIL"
  lappend reasons "[llength $unclocked] clock pins reached by no clock"
}
foreach line [lrange $undecided 0 19] {
  puts "EDGE $mode $line"
}
if {[llength $undecided]} {
  puts "EDGE $mode [llength $undecided] sinks with no single active edge FAIL"
  lappend reasons "[llength $undecided] sinks with no single active edge"
}

# Spare flops, two in each cluster, are sinks of clk like any other flop.
# Their D and SCD pins are held by tie cells, but only clock pins are judged
# here, so none of those is flagged.
set spare_flops {}
set spare_clusters {}
foreach cell [get_cells -quiet spare_*] {
  set name [get_full_name $cell]
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster] && $cluster ni $spare_clusters} {
    lappend spare_clusters $cluster
  }
  set pins [expr {[dict exists $clock_pins [get_property $cell ref_name]] ?
    [dict get $clock_pins [get_property $cell ref_name]] : {}}]
  dict for {pin_name description} $pins {
    if {[lindex $description 0] eq "flops"} {
      lappend spare_flops $name/$pin_name
    }
  }
}
if {"clk" in $trees} {
  set sinks [expr {[dict exists $spare_sinks clk] ? [dict get $spare_sinks clk] : {}}]
  set missing {}
  foreach pin $spare_flops {
    if {$pin ni $sinks} {
      lappend missing $pin
    }
  }
  set expected [expr {2 * [llength $spare_clusters]}]
  foreach pin [lrange $missing 0 19] {
    puts "SPARE $mode $pin is no sink of clk"
  }
  set verdict PASS
  if {[llength $missing] || [llength $spare_flops] != $expected} {
    set verdict FAIL
    lappend reasons "[llength $missing] of [llength $spare_flops] spare flops no sink of clk,\
      $expected expected"
  }
  puts "SPARE $mode [llength $spare_clusters] clusters, [llength $spare_flops] spare flops\
    ($expected expected), [llength $sinks] among the sinks of clk $verdict"
} else {
  puts "SPARE $mode no clk tree in this mode, [llength $spare_flops] spare flops not judged"
}

foreach clock $trees {
  puts ""
  set keys [lsort [lsearch -all -inline -index 0 [dict keys $counts] $clock]]
  if {![llength $keys]} {
    puts "Clock $clock has no sinks in $mode."
    foreach corner $corners {
      puts "TREE $mode $clock $corner no sinks FAIL"
    }
    lappend reasons "$clock has no sinks"
    continue
  }

  set pad_rise [expr {[dict get $origins $clock pad slow ^] - [dict get $origins $clock port slow ^]}]
  set pad_fall [expr {[dict get $origins $clock pad slow v] - [dict get $origins $clock port slow v]}]
  puts [format "Clock %s from pad pin %s (%.3f ns after the port's rise, %.3f ns after its fall, slow corner)" \
    $clock [dict get $origins $clock pad_pin] $pad_rise $pad_fall]
  puts ""
  puts [format "%-9s %6s  %-9s %s" Group Sinks "Pin edge" "Clock edge"]
  foreach group {falling rising latches gates macros other output} {
    foreach key [lsearch -all -inline -index 1 $keys $group] {
      lassign $key - - edge mark
      puts [format "%-9s %6d  %-9s %s" $group [dict get $counts $key] $edge \
        [expr {$mark eq "^" ? "rise" : "fall"}]]
    }
  }
  if {[dict exists $latch_pins $clock]} {
    dict for {pin_name mark} [dict get $latch_pins $clock] {
      if {$mark eq "^"} {
        puts "Latches close as $pin_name rises, at the $clock rise, so $pin_name is $clock itself, not inverted."
      } else {
        puts "Latches close as $pin_name rises, at the $clock fall, so $pin_name is $clock inverted."
      }
    }
  }

  puts ""
  puts [format "%-6s %-9s %6s %9s %9s %9s %9s" Corner Group Sinks "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
  foreach corner $corners {
    foreach group {falling rising latches gates macros other output all} {
      if {![info exists latency($clock,$corner,$group)]} {
        continue
      }
      lassign [spread $latency($clock,$corner,$group)] count low mean high width
      puts [format "%-6s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $corner $group $count $low $mean $high $width]
    }
    lassign [spread $latency($clock,$corner,all)] count low mean high width earliest latest
    set verdict PASS
    if {$high > $max_insertion || $width > $max_skew} {
      set verdict FAIL
      lappend reasons "$clock misses a limit at the $corner corner"
    }
    puts [format "TREE %s %s %s sinks %d insertion %.3f to %.3f skew %.3f %s (earliest %s, latest %s)" \
      $mode $clock $corner $count $low $high $width $verdict $earliest $latest]
  }

  puts ""
  puts [format "%-6s %-10s %6s %9s %9s %9s  %s" Corner View Sinks "Min (ns)" "Max (ns)" "Skew (ns)" "Earliest, latest"]
  foreach corner $corners {
    foreach {view title} {all active pin_rise "pin rise" clock_rise "clock rise" sign_off sign-off} {
      if {![info exists latency($clock,$corner,$view)]} {
        continue
      }
      lassign [spread $latency($clock,$corner,$view)] count low mean high width earliest latest
      puts [format "%-6s %-10s %6d %9.3f %9.3f %9.3f  %s, %s" $corner $title \
        $count $low $high $width $earliest $latest]
    }
  }
}

puts ""
if {[llength $reasons]} {
  puts "MODE $mode FAIL: [join $reasons {, }]"
  exit 1
}
puts "MODE $mode PASS"
exit 0
