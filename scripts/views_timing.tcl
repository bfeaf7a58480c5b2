# ============================================================================
# views_timing.tcl : hand-off netlist and parasitics timed in one mode
# ============================================================================

foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design rishikesh_sync

read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A Liberty model holds no common clock path, so its reference run gives no
# credit for one either.
if {[info exists ::env(VIEWS_NO_CRPR)]} { sta::set_crpr_enabled 0 }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_parasitic_annotation -report_unannotated

puts "VIEWS setup [format %.6f [worst_slack -max]]"
puts "VIEWS hold [format %.6f [worst_slack -min]]"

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
