# ============================================================================
# spare_picture.tcl : PNG picture of the spare clusters
# ============================================================================

# Reads LAYOUT_DEF with the kit's views and writes LAYOUT_PNG, the spare
# cells over the macros and pads. Run it in the OpenROAD GUI with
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

# Macros and pads for orientation
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true

# Spare gates and ties, and the spare flops apart
select -type Inst -name spare_* -highlight 0
select -type Inst -name spare_*_sdfrbpq_1_* -highlight 1

# The image is drawn only with an area given.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width 900 $::env(LAYOUT_PNG)
exit
