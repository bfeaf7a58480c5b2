# ============================================================================
# hit_spread.tcl : sampling offset spread of the hit synchronizers
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
set def_file     [setting SPREAD_DEF ""]
set spef_dir     [setting SPREAD_SPEF_DIR ""]
set limit        [setting SPREAD_LIMIT ""]
set corner       [setting SPREAD_CORNER ""]
set corners      {slow typ fast}
set groups       {rising falling}
set channels     48

if {$def_file eq "" || ![file readable $def_file]} {
  puts "SPREAD_DEF names no readable layout ($def_file)."
  puts "HIT FAIL: the layout cannot be read"
  exit 2
}
if {$spef_dir eq ""} {
  puts "SPREAD_SPEF_DIR names no parasitics folder."
  puts "HIT FAIL: no parasitics"
  exit 2
}

set platform  [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir  [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own, loaded with that corner's
# libraries and SPEF only. This script runs itself once for each corner with
# SPREAD_CORNER set and then judges the figures that those sessions print.
if {$corner eq ""} {
  if {![string is double -strict $limit] || $limit <= 0} {
    puts "SPREAD_LIMIT gives no limit in ns ($limit)."
    puts "HIT FAIL: no limit"
    exit 2
  }

  set reports {}
  set codes {}
  foreach name $corners {
    set ::env(SPREAD_CORNER) $name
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

  set ranges {}
  set missing {}
  set ended {}
  dict for {name output} $reports {
    set lines [split $output \n]
    if {[lindex $lines end] eq "child process exited abnormally"} {
      set lines [lrange $lines 0 end-1]
    }
    set start [lsearch -regexp $lines "^Corner $name "]
    set end   [lsearch -regexp $lines "^CORNER $name DONE"]
    if {$start < 0 || $end < 0 || [dict get $codes $name] != 0} {
      set start [expr {max([llength $lines] - 20, 0)}]
      set end   end
      set faults [lsearch -all -inline -regexp $lines "^(Corner $name: |Error: |\\\[ERROR )"]
      if {![llength $faults]} {
        set faults [list "corner $name ended without its figures (status [dict get $codes $name])"]
      }
      lappend missing {*}$faults
      lappend ended $name
    }
    puts ""
    foreach line [lrange $lines $start $end] {
      puts $line
    }
    if {[dict get $codes $name] != 0} {
      continue
    }
    foreach line $lines {
      if {[regexp {^RANGE +(\S+) +(\S+) +(\S+) .* spread +(\S+)$} $line -> line_corner group quantity width]} {
        dict set ranges $line_corner $group $quantity $width
      }
    }
  }

  puts ""
  puts [format "Offset spread within each group, limit %.3f ns" $limit]
  set over {}
  foreach name $corners {
    foreach group $groups {
      if {![dict exists $ranges $name $group offset]} {
        puts [format "HIT %-4s %-7s offset no result FAIL" $name $group]
        if {$name ni $ended} {
          lappend missing "no $group offset at the $name corner"
        }
        continue
      }
      set width [dict get $ranges $name $group offset]
      set verdict PASS
      if {$width > $limit} {
        set verdict FAIL
        lappend over [format "%s %s %.3f ns" $name $group $width]
      }
      puts [format "HIT %-4s %-7s offset spread %.3f limit %.3f %s" $name $group $width $limit $verdict]
    }
  }

  if {[llength $over]} {
    puts "HIT FAIL: offset spread over [format %.3f $limit] ns at [join $over {, }]"
  }
  foreach reason $missing {
    puts "HIT FAIL: $reason"
  }
  if {[llength $missing]} {
    exit 2
  }
  if {[llength $over]} {
    exit 1
  }
  puts "HIT PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

if {![dict exists $corner_files $corner]} {
  puts "SPREAD_CORNER $corner is none of $corners."
  exit 2
}
lassign [dict get $corner_files $corner] cells pads macro
set spef_name [string map {sg13g2_stdcell_ ""} $cells].spef
set spef_file [file join $spef_dir $spef_name]
if {![file readable $spef_file]} {
  puts "Corner $corner: $spef_file cannot be read."
  exit 2
}

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $sram_dir/lef/$sram.lef] {
  read_lef $lef
}

define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $platform/lib/$pads.lib
read_liberty -corner $corner $sram_dir/lib/${sram}_$macro.lib

read_def $def_file

# ----------------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

source $platform/setRC.tcl
read_spef -corner $corner $spef_file

# ----------------------------------------------------------------------------
# First synchronizer stages
# ----------------------------------------------------------------------------

# The odd stage samples at the clk rise and the even stage at the clk fall.
set flops {}
foreach cell [get_cells -quiet *u_sampler.u_*_sync.sync_q*] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_fe\.g_chan\[(\d+)\]\.u_sampler\.u_odd_sync\.sync_q\[0\]\$_DFF_PP0_$} $name -> channel]} {
    dict lappend flops rising,$channel $cell
  } elseif {[regexp {^u_fe\.g_chan\[(\d+)\]\.u_sampler\.u_even_sync\.sync_q\[0\]\$_DFF_NP0_$} $name -> channel]} {
    dict lappend flops falling,$channel $cell
  }
}

set faults {}
for {set channel 0} {$channel < $channels} {incr channel} {
  foreach group $groups {
    set count [expr {[dict exists $flops $group,$channel] ? [llength [dict get $flops $group,$channel]] : 0}]
    if {$count != 1} {
      lappend faults "channel $channel has $count first $group stages"
    }
  }
}
if {[dict size $flops] != 2 * $channels} {
  lappend faults "[dict size $flops] first stages found, [expr {2 * $channels}] expected"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "Corner $corner: $fault."
  }
  exit 2
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest arrival at a pin for one transition there, from one edge of a clock
# at its source (^ or v).
proc clock_arrival {pin transition clock mark} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock path_mark]
        && $path_clock eq $clock && $path_mark eq $mark} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > [lindex $found 0]} {
        set found [list $time $path]
      }
    }
  }
  $paths finish
  return $found
}

# A net on a measured path that the SPEF does not annotate would be timed
# with its pin loads only and shorten the path, so it is reported instead.
proc bare_nets {path} {
  set names {}
  foreach pin [$path pins] {
    if {![$pin is_top_level_port] && [$pin is_driver]
        && ![sta::parasitics_annotated $pin [sta::cmd_scene]]} {
      lappend names [get_full_name [$pin net]]
    }
  }
  return $names
}

proc capture_edge {cell pin_name} {
  set edges {}
  foreach arcs [[get_lib_cells -of_objects $cell] timing_arc_sets] {
    if {[$arcs role] eq "setup" && [$arcs from] ne "NULL" && [[$arcs from] bus_name] eq $pin_name} {
      foreach arc [$arcs timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  return [lsort -unique $edges]
}

report_checks -path_delay max -group_path_count 1 > /dev/null

set clock_port [sta::get_port_pin_error pin clk]
foreach transition {rise fall} mark {^ v} {
  set found [clock_arrival $clock_port $transition clk $mark]
  if {$found eq ""} {
    puts "Corner $corner: no $transition arrival of clk at its port."
    exit 2
  }
  set port_arrival($mark) [lindex $found 0]
}

# Clock pins first, because every data path below is found with a filter
# of its own.
foreach group $groups mark {^ v} {
  for {set channel 0} {$channel < $channels} {incr channel} {
    set cell [dict get $flops $group,$channel]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    set data_pin  [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
      lappend faults "[get_full_name $cell] has no CLK or D pin"
      continue
    }
    set edge [capture_edge $cell CLK]
    if {[llength $edge] != 1} {
      lappend faults "[get_full_name $cell] captures at edges {$edge} of CLK"
      continue
    }
    set found [clock_arrival $clock_pin $edge clk $mark]
    if {$found eq ""} {
      lappend faults "no clk $mark arrival at [get_full_name $clock_pin]"
      continue
    }
    lassign $found time path
    foreach net [bare_nets $path] {
      lappend faults "clock net $net of [get_full_name $clock_pin] has no parasitics"
    }
    set clock($group,$channel) [expr {$time - $port_arrival($mark)}]
    set data_pins($group,$channel) $data_pin
  }
}

foreach group $groups {
  for {set channel 0} {$channel < $channels} {incr channel} {
    if {![info exists data_pins($group,$channel)]} {
      continue
    }
    set port [get_ports -quiet "hit_in\[$channel\]"]
    set data_pin $data_pins($group,$channel)
    if {![llength $port]} {
      lappend faults "no port hit_in\[$channel\]"
      continue
    }
    set ends [find_timing_paths -rise_from $port -to $data_pin -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      lappend faults "no path from hit_in\[$channel\] rising to [get_full_name $data_pin]"
      continue
    }
    set path [[lindex $ends 0] path]
    foreach net [bare_nets $path] {
      lappend faults "net $net between hit_in\[$channel\] and [get_full_name $data_pin] has no parasitics"
    }
    set start [sta::time_sta_ui [[$path start_path] arrival]]
    set data($group,$channel) [expr {[sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] - $start}]
    set delay_cells 0
    foreach pin [$path pins] {
      if {![$pin is_top_level_port] && [$pin is_driver]
          && [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_dlygate4sd3_1"} {
        incr delay_cells
      }
    }
    lappend chain_lengths $delay_cells
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "Corner $corner: $fault."
  }
  puts "Corner $corner: [llength $faults] faults, no figures."
  exit 2
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc extremes {items} {
  set sorted [lsort -real -index 0 $items]
  set low    [lindex $sorted 0]
  set high   [lindex $sorted end]
  return [list [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] \
    [expr {[lindex $high 0] - [lindex $low 0]}]]
}

puts ""
puts "Corner $corner ($cells), SPEF $spef_name, func.sdc with propagated clocks, no derates"
puts "Data from a rise at hit_in\[c\] to D, clock from the capturing clk edge at its port"
puts "to CLK, offset = data - clock. Rising stages capture at the clk rise, falling"
puts "stages at the clk fall."
puts [format "clk at its port: rise %.3f ns, fall %.3f ns" $port_arrival(^) $port_arrival(v)]
puts "Delay cells on each data path: [lsort -unique -integer $chain_lengths]"
puts ""
puts [format "%-10s %11s %11s %11s %11s %11s %11s" Port "Rise data" "Rise clock" "Rise offset" \
  "Fall data" "Fall clock" "Fall offset"]
array set items {}
for {set channel 0} {$channel < $channels} {incr channel} {
  set port "hit_in\[$channel\]"
  set row [list $port]
  foreach group $groups {
    set offset [expr {$data($group,$channel) - $clock($group,$channel)}]
    lappend items(data,$group)   [list $data($group,$channel) $port]
    lappend items(clock,$group)  [list $clock($group,$channel) $port]
    lappend items(offset,$group) [list $offset $port]
    lappend items(data,all)      [list $data($group,$channel) $port]
    lappend row $data($group,$channel) $clock($group,$channel) $offset
  }
  puts [format "%-10s %11.3f %11.3f %11.3f %11.3f %11.3f %11.3f" {*}$row]
}

puts ""
foreach group $groups {
  foreach quantity {data clock offset} {
    lassign [extremes $items($quantity,$group)] low low_port high high_port width
    puts [format "RANGE %-4s %-7s %-6s min %7.3f %-10s max %7.3f %-10s spread %.3f" \
      $corner $group $quantity $low $low_port $high $high_port $width]
  }
}
lassign [extremes $items(data,all)] low low_port high high_port width
puts [format "RANGE %-4s %-7s %-6s min %7.3f %-10s max %7.3f %-10s spread %.3f" \
  $corner all data $low $low_port $high $high_port $width]
puts "CORNER $corner DONE"
exit 0
