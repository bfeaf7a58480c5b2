# ============================================================================
# check_placed.tcl : placed-layout gate for constraints, macros and supplies
# ============================================================================

# Reads the placed DEF with the kit's views and the functional SDC, and fails
# on an unconstrained endpoint, a constraint that matches nothing, a macro
# placed illegally or a supply pin left unconnected. Inputs come from the
# environment: PLACED_DEF, SDC_FILE and CHECK_LOG (this session's log, which
# the caller scans for unmatched SDC objects).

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

# An endpoint that check_setup lists is still constrained when a max-delay
# exception times it (asynchronous inputs) or when it is the port that a
# generated clock is defined on. Every other line of the report fails.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*unconstrained endpoints*" $line]} continue
  if {[lsearch -exact $clock_ports $line] >= 0} continue
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    with_output_to_variable path { report_checks -to $pins -format end }
    if {![string match "*No paths found*" $path]} continue
  }
  puts "check_setup: $line"
  incr unconstrained
}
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

set block [ord::get_db_block]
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
