# ============================================================================
# grt_probe.tcl : global routing alone on the tree database, one setting apart
# ============================================================================

# Routes the tree database PROBE_ODB globally, once, with the flow's signal
# layers, reserves and pin access (flow/route_pre.tcl) and the functional
# constraints, and changes one setting after them, named by PROBE_VARIANT:
#
#   flow         none: the flow's settings as they stand
#   tm1_whole    TopMetal1 keeps nothing back (commit d4e4be7, layout run 76)
#   untimed      the route goes without timing (-critical_nets_percentage 0)
#
# It prints global routing's resource table and its overflow at the end of
# the first full route, before the stage's repairs and their incremental
# routes; the record "Runs 72 to 74: spare cells, the data-net slew limit
# and the full rule deck", section 7, gives what it found.

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   ${sram}_slow_1p08V_125C.lib] {
  read_liberty $library
}
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source [file join [file dirname [file normalize [info script]]] .. flow route_pre.tcl]

set variant $::env(PROBE_VARIANT)
set extra {}
switch -- $variant {
  flow      {}
  tm1_whole { set_global_routing_layer_adjustment TopMetal1 0 }
  untimed   { set extra {-critical_nets_percentage 0} }
  default   { error "grt_probe: unknown PROBE_VARIANT '$variant'" }
}

pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$extra
puts "PROBE variant $variant done"
