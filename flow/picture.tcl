# Picture of the routed block for the README, read from its DEF
source flow/settings.tcl

read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/final/$top.def

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $picture_width $flow_dir/final/$top.png
