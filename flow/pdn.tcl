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
# keeps 5 um from its neighbours (TM2.bR), the ring's pair included. The
# lines are 16 um wide, since the ring carries the west pads' current round
# the keep-out, and its outer edge still keeps 8 um from the pad cells.
set ::ring_offset  5.0
set ::ring_width   16.0
set ::ring_spacing 5.0

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::ring_width \
  -spacings $::ring_spacing -core_offsets $::ring_offset

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# VDD and VSS strap pairs, 10 um lines 5 um apart: TopMetal1 every 75.6 um
# (20 rows), TopMetal2 every 37.8 um. The stacks from the Metal1 rails keep
# to 10 cuts (4 um), so a wide TopMetal1 strap takes no more Metal2 to
# Metal4 tracks than a narrow one. The TopMetal2 pair is drawn 5.04 um apart
# because the floorplan check compares in floating point and finds some
# exact 5 um gaps a hair short.
#
# The TopMetal1 pairs start 53 um from the core's west edge, which keeps the
# pair nearest the west macro column 25 um clear of its halo. At an offset
# of 10 um a pair stood on the column's west edge, and its via stacks took
# Metal2 to Metal5 tracks at every row just where the wires between the
# south strip and the north run past the array's corners (layout runs 66
# and 67).
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 \
  -pitch 75.6 -offset 53.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.04 \
  -pitch 37.8 -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps.
# Metal5 straps cross them every 10 um, both rails in the periphery and in
# the array part, and join the core's TopMetal1 straps above. The macro grid
# has no TopMetal1 of its own: it would cut the core's straps at every macro
# row and leave the array's north-south current to detour over TopMetal2.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 \
  -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Supply pad straps
# ----------------------------------------------------------------------------

set ::pad_strap_stage grid
source [file join [file dirname [info script]] pad_straps.tcl]

define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
