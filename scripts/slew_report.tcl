# ============================================================================
# slew_report.tcl : data-net slew distribution at the slow corner
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
set def_file     [setting SLEW_DEF ""]
set spef_file    [setting SLEW_SPEF ""]
set limit        [setting SLEW_LIMIT 0.75]
set sdc_file     [setting SLEW_SDC [file join $project_root constraints func.sdc]]
set require      [setting SLEW_REQUIRE 0]
set bins         {0.25 0.5 0.75 1.0 1.5 2.0 2.5}

foreach {name file} [list SLEW_DEF $def_file SLEW_SPEF $spef_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "$name names no readable file ($file)."
    exit 2
  }
}

set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $sram_dir/lef/$sram.lef] {
  read_lef $lef
}
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${sram}_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Worst slew of each data net
# ----------------------------------------------------------------------------

# A data net is driven by a core cell and is no part of a clock network.
# Tie nets are constant, and the pads' outside pins carry the board's load,
# which their own tables cover; neither is counted. Nets that the mode's
# case analysis holds constant (scan enable and test mode in the functional
# mode) switch only under the 50 ns shift clock, so they are listed apart.
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set worst {}
set total 0
set over 0
set held 0
set held_worst 0.0
foreach net [get_nets *] {
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match sg13g2_* $cell] || [string match sg13g2_IOPad* $cell] ||
      [string match sg13g2_tie* $cell] || [get_property $driver is_clock]} {
    continue
  }
  set slew [get_property $driver slew_max]
  foreach pin $loads {
    if {[get_property $pin is_clock]} {
      set slew ""
      break
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew eq ""} {
    continue
  }
  if {[sta::pin_sim_logic_value $driver] in {0 1}} {
    incr held
    set held_worst [expr {max($held_worst, $slew)}]
    continue
  }
  incr total
  set bin 0
  while {$bin < [llength $bins] && $slew > [lindex $bins $bin]} {
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  if {$slew > $limit} {
    incr over
  }
  lappend worst [list $slew [get_full_name $net] $cell [llength $loads]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "SLEW layout [file normalize $def_file]"
puts [format "SLEW %d data nets, %d over the limit of %.2f ns at the slow corner" $total $over $limit]
puts [format "SLEW %d more nets held constant in this mode, not judged, worst %.3f ns" $held $held_worst]
set low 0.0
for {set bin 0} {$bin <= [llength $bins]} {incr bin} {
  set high [expr {$bin < [llength $bins] ? [format %.2f [lindex $bins $bin]] : "up"}]
  puts [format "BIN %5.2f to %-5s ns  %6d" $low $high [lindex $counts $bin]]
  if {$bin < [llength $bins]} {
    set low [lindex $bins $bin]
  }
}
puts "WORST slew_ns  net  driver  loads"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry slew net cell loads
  puts [format "WORST %.3f  %s  %s  %d" $slew $net $cell $loads]
}

if {$require && $over > 0} {
  puts "SLEW FAIL: $over data nets over [format %.2f $limit] ns"
  exit 1
}
if {$total == 0} {
  puts "SLEW FAIL: no data net found"
  exit 1
}
puts "SLEW [expr {$require ? {PASS} : {REPORT}}]"
