# ============================================================================
# synth.tcl : synthesis of the chip to IHP SG13G2 cells
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set top      rishikesh_sync
set out_dir  [file join $root build synth]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

if {[info exists ::env(SYNTH_OUT)]} {
  set out_dir [file normalize $::env(SYNTH_OUT)]
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design description lists the RTL in compile order; the bench part of it
# is cut away first so that only the design's own "files" list is matched.
proc design_files {root} {
  set description [file join $root design.json]
  if {![file exists $description]} {
    return [lsort [glob -directory [file join $root rtl] *.sv]]
  }
  set handle [open $description]
  set text [read $handle]
  close $handle
  regsub {"bench"\s*:\s*\{[^\{\}]*\}} $text {} text
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    error "no file list in $description"
  }
  set files {}
  foreach name [regexp -all -inline {"[^"]+"} $list] {
    lappend files [file join $root [string trim $name \"]]
  }
  return $files
}

if {[info exists ::env(SYNTH_SOURCES)]} {
  set sources $::env(SYNTH_SOURCES)
} else {
  set sources [design_files $root]
}

set sdc [file join $root constraints func.sdc]
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc [file normalize $::env(SYNTH_SDC)]
}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set_thread_count 8

# Cells first, since the first library sets the units; macros last.
read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $platform lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
read_liberty [file join $sram_dir lib ${sram}_slow_1p08V_125C.lib]

read_lef -tech [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_lef [file join $platform lef sg13g2_io.lef]
read_lef [file join $sram_dir lef ${sram}.lef]

# Pads are never logic. Scan flops come in the layout, by a swap of plain
# flops, so synthesis must not map to them. The rest match the flow's list.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Rules and registers
# ----------------------------------------------------------------------------

set_design_rules -same_polarity

# Registers keep the names and count of the RTL, so that the sign-off RTL
# check can pair them; this costs about 5% more cells.
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Read and link
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources
link_design $top

# Kit cells that the RTL places by hand stay as written: pads, macros, clock
# gates and the clock mux. Supply pads drive nothing and would go otherwise.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]
set_dont_touch [get_cells -hierarchical -filter "ref_name == $sram"]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name == clock_mux}]

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium

write_netlist [file join $out_dir $top.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open [file join $out_dir cells.rpt] w]
set total 0
set flops 0
set macros 0
set pads 0
array set by_unit {}
array set flops_by_unit {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_name $cell]
  if {[string match sg13g2_IOPad* $master]} {
    set unit (pads)
  } elseif {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit (unnamed)
  } else {
    regsub {\[\d+\]$} $unit {} unit
  }
  if {![info exists by_unit($unit)]} {
    set by_unit($unit) 0
    set flops_by_unit($unit) 0
  }
  incr total
  incr by_unit($unit)
  if {[string match sg13g2_*df* $master]} {
    incr flops
    incr flops_by_unit($unit)
  } elseif {$master eq $sram} {
    incr macros
  } elseif {$unit eq "(pads)"} {
    incr pads
  }
}
# Only registers and placed cells keep the path of their unit in the flat
# netlist; the logic between them is counted as unnamed.
puts $report [format "%-24s %8s %8s" unit cells flops]
foreach unit [lsort [array names by_unit]] {
  puts $report [format "%-24s %8d %8d" $unit $by_unit($unit) $flops_by_unit($unit)]
}
puts $report ""
puts $report [format "%-24s %8d" "cells, all" $total]
puts $report [format "%-24s %8d" "cells, logic" [expr {$total - $macros - $pads}]]
puts $report [format "%-24s %8d" "flops" $flops]
puts $report [format "%-24s %8d" "macros" $macros]
puts $report [format "%-24s %8d" "pads" $pads]
close $report

report_cell_usage > [file join $out_dir cell_usage.rpt]
report_design_area > [file join $out_dir area.rpt]
report_checks -path_count 5 > [file join $out_dir timing.rpt]
report_wns > [file join $out_dir wns.rpt]
