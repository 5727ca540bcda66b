# Picture of a placed or routed fde_slice from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# macros and the upper signal layers; the standard cells and fill would hide everything else
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
# Offscreen the viewer has no window size yet, so the area is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 600 $::env(PICTURE_PNG)
