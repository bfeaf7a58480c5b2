# ============================================================================
# check_placed.tcl : placed-layout gate for constraints, macros and supplies
# ============================================================================

# Reads the placed DEF with the kit's views and the functional SDC, and fails
# on an unconstrained endpoint, an unclocked register, a register data pin
# held by a tie cell other than a spare's, a constraint that matches
# nothing, a macro placed illegally or a supply pin left unconnected. Inputs
# come from the environment: PLACED_DEF, SDC_FILE and CHECK_LOG (this
# session's log, which the caller scans for unmatched SDC objects).

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set failures 0

proc fail {what} {
  global failures
  puts "CHECK FAIL: $what"
  incr failures
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow's own views, bond pad included
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

read_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

puts "SDC BEGIN"
read_sdc $::env(SDC_FILE)
puts "SDC END"

# ----------------------------------------------------------------------------
# Pins held by tie cells
# ----------------------------------------------------------------------------

# Each spare flop's D and SCD are held low by a tie cell of its own cluster
# (spare_<region>_<n>_tielo_<k>), so four pins per cluster. A synchronizer's
# first stage takes its constant one from a tie-high. Any other register
# data pin on a tie cell is a fault. check_setup leaves most constant pins
# out, so the pins are counted here from the netlist.
set block [ord::get_db_block]
set spare_pins_per_cluster 4
set clusters {}
set spare_held {}
set spare_loose {}
set first_stages 0
set other_held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spare [regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster]
  if {$spare && [lsearch -exact $clusters $cluster] < 0} {
    lappend clusters $cluster
  }
  if {[$inst findITerm SCD] eq "NULL"} continue
  foreach pin_name {D SCD} {
    set net [[$inst findITerm $pin_name] getNet]
    set tie NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
        }
      }
    }
    if {$spare} {
      if {$tie ne "NULL" && [string match ${cluster}_tielo_* [$tie getName]] &&
          [[$tie getMaster] getName] eq "sg13g2_tielo"} {
        lappend spare_held $name/$pin_name
      } else {
        lappend spare_loose $name/$pin_name
      }
    } elseif {$tie eq "NULL"} {
      continue
    } elseif {$pin_name eq "D" && [[$tie getMaster] getName] eq "sg13g2_tiehi" &&
              [regexp {(sync_q\\?\[0\\?\]|first_q)} $name]} {
      incr first_stages
    } else {
      lappend other_held $name/$pin_name
    }
  }
}

set expected_held [expr {$spare_pins_per_cluster * [llength $clusters]}]
puts "TIE CHECK: [llength $clusters] spare clusters, [llength $spare_held] spare flop pins on their\
  own tie-low, $expected_held expected"
puts "TIE CHECK: $first_stages synchronizer first stages held high, [llength $other_held] other\
  register data pins on a tie cell"
foreach pin [lrange $spare_loose 0 9] {
  puts "TIE CHECK: $pin is not on its own cluster's tie-low"
}
foreach pin [lrange $other_held 0 9] {
  puts "TIE CHECK: $pin is held by a tie cell"
}
if {[llength $spare_held] != $expected_held || [llength $spare_loose]} {
  fail "[llength $spare_held] spare flop pins held by their own tie-low, $expected_held expected,\
    [llength $spare_loose] off it"
}
if {[llength $other_held]} {
  fail "[llength $other_held] register data pins outside the spares held by a tie cell"
}

# ----------------------------------------------------------------------------
# Unconstrained and unclocked pins
# ----------------------------------------------------------------------------

# An endpoint that check_setup lists is still constrained when a max-delay
# exception times it (asynchronous inputs) or when it is the port that a
# generated clock is defined on. A spare's tie-held pin is accepted and
# counted. Every other line of the report fails. The paths are counted with
# find_timing_paths, because report_checks prints nothing into
# with_output_to_variable here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained 0
set listed_held 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (is|are) [0-9]+ (unconstrained endpoint|unclocked register)} $line]} continue
  if {[lsearch -exact $clock_ports $line] >= 0} continue
  if {[lsearch -exact $spare_held $line] >= 0} {
    incr listed_held
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -group_path_count 1]]} continue
  puts "check_setup: $line"
  incr unconstrained
}
puts "TIE CHECK: $listed_held spare flop pins on their own tie-low listed by check_setup"
if {$unconstrained > 0} {
  fail "check_setup reported $unconstrained unconstrained endpoints or clocking faults"
}

# check_setup looks at endpoints only, so an input port with neither an
# input delay nor an exception goes unnoticed there. Every input that is no
# clock and is not held by case analysis must start a timed path.
set held {}
set sdc [open $::env(SDC_FILE)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend held {*}$names
  }
}
close $sdc

set open_inputs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0 || [lsearch -exact $held $name] >= 0} continue
  if {![llength [find_timing_paths -from $port -group_path_count 1]]} {
    puts "input $name starts no timed path"
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  fail "$open_inputs input ports start no timed path"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram} continue
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {x y} [$inst getLocation] break
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
if {[llength $macros] != 13} {
  fail "found [llength $macros] SRAM macros, expected 13"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not on a supply net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "macros checked: [llength $macros], supply pins open: $open_pins, check_setup lines: $unconstrained"
if {$failures > 0} {
  puts "PLACED CHECK FAIL ($failures)"
  exit 1
}
puts "PLACED CHECK PASS"
exit 0
