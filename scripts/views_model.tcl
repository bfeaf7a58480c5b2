# ============================================================================
# views_model.tcl : chip timing model timed in a wrapper
# ============================================================================

read_liberty $::env(VIEWS_MODEL_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_model_top

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Worst slack at each compared port, from its register or to it
foreach port $::env(VIEWS_PORTS) {
  set side_option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [find_timing_paths $side_option [get_ports $port] -path_delay $side]
    if {[llength $ends] == 0} { puts "VIEWS port $port $side none"; continue }
    puts "VIEWS port $port $side [format %.6f [get_property [lindex $ends 0] slack]]"
  }
}
puts "VIEWS done"
