# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
# Hardened blocks of the level, if any
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# The picture is drawn by the viewer, which a plain session starts offscreen
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    if {[info exists ::env(PICTURE_ROUTES)]} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    save_image -resolution 0.15 $::env(PICTURE_PNG)
} false
