# ============================================================================
# placed_timing.tcl : slow-corner timing of the placed layout by mode
# ============================================================================

# Times PLACED_DEF in the mode MODE (func, mbist or shift) at the slow corner
# with placement parasitics. The main clock stays ideal because no tree is
# built yet. The forwarded dout_clk is propagated through its toggle register
# and pad, since the output window compares it with data that take the same
# kind of path; with both ideal the pad delay would fall on the data alone.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set mode     $::env(MODE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

read_def $::env(PLACED_DEF)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register paths and ports with their budgets
# ----------------------------------------------------------------------------

puts "MODE $mode"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_tns
report_wns

# ----------------------------------------------------------------------------
# Forwarded clock window
# ----------------------------------------------------------------------------

# The output window compares dout and dout_frame with dout_clk at the pads.
# Until the tree exists, every register sees the ideal clock edge, so the
# window is the spread of the port arrivals from their launching registers.
proc port_arrival {port} {
  set path [lindex [find_timing_paths -to [get_ports [list $port]] -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path to $port"
  }
  return [sta::time_sta_ui [$path data_arrival_time]]
}

if {[llength [get_clocks -quiet dout_clk]]} {
  delete_generated_clock [get_clocks dout_clk]
  set_output_delay 0 -clock clk [get_ports {dout[*] dout_frame dout_clk}]
  set clock_at [port_arrival dout_clk]
  set widest 0.0
  foreach port [get_ports {dout[*] dout_frame}] {
    set gap [expr {[port_arrival [get_name $port]] - $clock_at}]
    if {abs($gap) > abs($widest)} { set widest $gap }
  }
  puts [format "PORT dout_clk arrival %.3f ns, widest data offset %+.3f ns against the +-1.5 ns window" $clock_at $widest]
}
