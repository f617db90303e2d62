# Picture of the placed block from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Display controls work only inside the viewer, which runs offscreen here. At a size that
# keeps the file small a row is under a pixel, so cell density is drawn as a heat map.
proc draw_placement {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx] / double([[ord::get_db_block] getDefUnits])}]
    save_image -resolution [expr {$width / 480.0}] $::env(PICTURE_PNG)
}
gui::show draw_placement false
