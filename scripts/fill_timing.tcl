# ============================================================================
# fill_timing.tcl : one mode and corner timed on several parasitics
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc point {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# Worst path of a delay type, over every path group
proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay paths"
  }
  set end [lindex $ends 0]
  return [list [get_property $end startpoint] [get_property $end endpoint]]
}

proc report {stage delay from to} {
  report_checks -path_delay $delay -from [point $from] -to [point $to] -format json \
    -fields {capacitance slew net input_pin} -digits 6 > $::out/$stage.$delay.json
  report_checks -path_delay $delay -from [point $from] -to [point $to] -format full_clock_expanded \
    -fields {capacitance slew input_pin} -digits 6 -no_line_splits > $::out/$stage.$delay.rpt
}

if {[catch {

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [required FILL_LIBS] {
  read_liberty [readable $lib]
}
foreach lef [required FILL_LEFS] {
  read_lef [readable $lef]
}
read_def [readable [required FILL_DEF]]

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

foreach {name value} [required FILL_VARS] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set out [file normalize [required FILL_OUT]]
cd [required FILL_ROOT]
foreach sdc [required FILL_SDC] {
  source [readable $sdc]
}
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads one SPEF over the last. The first stage's worst paths are
# traced again in every later one. The first SPEF comes back last, so that
# its figures are seen to repeat and the fill's worst paths are traced on it.
set traced {}
foreach {stage spef} [required FILL_STAGES] {
  read_spef [readable $spef]

  foreach delay {max min} {
    set slack [sta::worst_slack_cmd $delay]
    puts [format "SLACK %s %s %.6f" $stage $delay [expr {$slack * 1e9}]]
    set failing [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1]
    puts [format "FAILING %s %s %d %.6f" $stage $delay [llength $failing] \
      [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]]
    lassign [worst $delay] from to
    report $stage $delay $from $to
    puts "WORST $stage $delay [get_full_name $from] [get_full_name $to]"
    if {![dict exists $traced $delay]} {
      dict set traced $delay [list $from $to]
    } else {
      report $stage.traced $delay {*}[dict get $traced $delay]
    }
    set last($delay) [list $from $to]
  }
  if {$stage eq "fill"} {
    set fill_worst [array get last]
  }
}

# The fill's worst paths on the first SPEF, read last
foreach {delay ends} [expr {[info exists fill_worst] ? $fill_worst : {}}] {
  report $stage.fill_worst $delay {*}$ends
}

} message]} {
  puts "ERROR: $message"
  exit 1
}
puts "TIMED [required FILL_OUT]"
