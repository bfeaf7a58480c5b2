# ============================================================================
# routed_picture.tcl : PNG picture of the routed clock tree
# ============================================================================

# Reads LAYOUT_DEF with the kit's views and writes LAYOUT_PNG, the routed
# clock tree over the floorplan. Run it in the OpenROAD GUI with
# QT_QPA_PLATFORM=offscreen.
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef \
  RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_lef [file join $platform lef sg13g2_io.lef]
read_lef [file join $platform lef bondpad_70x70.lef]
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "*" visible false

# The routed clock nets over the macros and pads; signal routes, fillers
# and the supply nets would hide the tree at this scale. The trunk and its
# side buffers' nets are highlighted, the falling-edge ribs and the output
# rib each in a colour of their own.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true

# With LAYOUT_NETS=all the signal routes and standard cells are drawn too.
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) eq "all"} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
}

select -type Net -name trunk_clock_* -highlight 0
select -type Net -name clock_falling_* -highlight 1
select -type Net -name clock_output_* -highlight 2

# The image is drawn only with an area given.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width 1200 $::env(LAYOUT_PNG)
exit
