set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros without wires
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# an explicit area, because a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] $::env(IMAGE)
