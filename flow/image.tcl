# ============================================================================
# image.tcl
# Picture of the placed or final layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HDRM_IMAGE_STAGE)
load_design $stage.odb $stage.sdc

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# Scan flops and clock gates stand out over the other cells
select -name "*_DFF_*" -type Inst -highlight 2
select -name "*u_cell" -type Inst -highlight 4

# Trunk, H-tree and tap nets of the clock
select -name "clk_t*_net" -type Net -highlight 5
select -name "clk_htree_*" -type Net -highlight 5

# About 700 pixels across the die keeps the file small
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[lindex $area 2] / 700.0}] $::env(HDRM_IMAGE)
