# ============================================================================
# eco_picture.tcl : PNG picture of the ECO's cells and wires
# ============================================================================

# Reads LAYOUT_DEF with the kit's views and writes LAYOUT_PNG, the cells and
# nets that ECO 1 added over the floorplan. Run it in the OpenROAD GUI with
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

# New cells and their nets, the line test's own net apart
select -type Inst -name eco1_* -highlight 0
select -type Inst -name {u_regs.line_test$_DFFE_PP0P_} -highlight 1
select -type Inst -name {u_readout.idle_phase$_DFFE_PP0P_} -highlight 1
select -type Net -name eco1_* -highlight 0

# LINE_TEST runs through the buffers of its repair to the readout port.
set block [ord::get_db_block]
set nets [list [[[$block findInst {u_regs.line_test$_DFFE_PP0P_}] findITerm Q] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  select -type Net -name [$net getName] -highlight 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

# The image is drawn only with an area given.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width 900 $::env(LAYOUT_PNG)
exit
