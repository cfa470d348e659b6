# Reads a layout as DEF with its LEF views and saves a picture of it.
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
}
foreach lef [split [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible [expr {"power" in $::env(IMAGE_SHOW)}]
gui::set_display_controls "Nets/Ground" visible [expr {"power" in $::env(IMAGE_SHOW)}]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
