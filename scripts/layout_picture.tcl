# ============================================================================
# layout_picture.tcl : PNG picture of a placed layout
# ============================================================================

# Reads LAYOUT_DEF with the kit's views and writes LAYOUT_PNG. Run it in
# the OpenROAD GUI with QT_QPA_PLATFORM=offscreen.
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

# Macros, pads, regions and the placement density; the grid, signal routes
# and the Metal1 rails would hide the floorplan at this scale.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# The image is drawn only with an area given.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::fit
save_image -area $area -width 400 $::env(LAYOUT_PNG)
exit
