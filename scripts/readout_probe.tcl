# ============================================================================
# readout_probe.tcl : the readout ports' slack in one or two corners
# ============================================================================

# Times dout[5] and dout[11] against dout_clk with the corners named in
# PROBE_CORNERS loaded in one session (slow, fast or both), on the database
# PROBE_ODB with the functional constraints. With PROBE_SPEF_slow and
# PROBE_SPEF_fast it reads those parasitics for each corner; without them it
# routes globally with the flow's layer settings and estimates the wires
# from that route. It answers two questions of the run record: whether
# loading both corners in one session moves the forwarded clock's latency at
# the fast corner (the flow repairs in such a session, sign-off times one
# corner at a time), and how far the last repair's view of these ports, the
# slow corner's wires with the fill as grounded shapes, lies from sign-off's.

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib ${sram}_fast_1p32V_m55C.lib]

set corners $::env(PROBE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $libs($corner) { read_liberty -corner $corner $library }
}
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(PROBE_SPEF_slow)] || [info exists ::env(PROBE_SPEF_fast)]} {
  set wires {}
  foreach corner $corners {
    read_spef -corner $corner $::env(PROBE_SPEF_$corner)
    lappend wires [file tail $::env(PROBE_SPEF_$corner)]
  }
} else {
  set wires [list {global route}]
  source $platform/setRC.tcl
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) TopMetal1
  source [file join [file dirname [file normalize [info script]]] .. flow route_pre.tcl]
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

foreach corner $corners {
  foreach port {dout[5] dout[11]} {
    set setup [lindex [find_timing_paths -to [get_ports $port] -path_delay max \
      -corner $corner -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -to [get_ports $port] -path_delay min \
      -corner $corner -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
      puts "PROBE FAIL $port has no timed path at $corner"
      exit 1
    }
    puts [format "PROBE %s, wires {%s}, session {%s}, corner %s: %s setup %+.3f hold %+.3f" \
      [file tail $::env(PROBE_ODB)] [join $wires {, }] $corners $corner \
      $port [get_property $setup slack] [get_property $hold slack]]
  }
}
