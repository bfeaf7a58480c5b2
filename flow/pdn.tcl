# ============================================================================
# pdn.tcl : core ring, straps and SRAM macro grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}        -power
add_global_connection -net VSS   -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}       -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}        -power
add_global_connection -net VSS   -pin_pattern {^vss$}        -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}      -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring is fed by the core supply pads alone, through straps of its own
# (pad_straps.tcl): the flow's pad connection lands on the pad-ring rails of
# every pad and misses the supply pads. Every TopMetal2 wire over 5 um wide
# keeps 5 um from its neighbours (TM2.bR), the ring's pair included.
set ::ring_offset  5.0
set ::ring_width   12.0
set ::ring_spacing 5.0

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::ring_width \
  -spacings $::ring_spacing -core_offsets $::ring_offset

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# Straps every 75.6 um (20 rows) for each rail: TopMetal1 narrow, since its
# via stacks take Metal2 to Metal5 tracks, and TopMetal2 wide.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 \
  -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 75.6 \
  -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps.
# Metal5 straps cross them every 10 um, both rails in the periphery and in
# the array part; extra TopMetal1 straps over each macro halve the pitch where
# the array draws most of the current.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 \
  -starts_with POWER
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 37.8 \
  -offset 18.9 -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Supply pad straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pad_straps.tcl]

define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
