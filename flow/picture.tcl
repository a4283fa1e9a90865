# Picture of the placed block, read from its DEF
source flow/settings.tcl

read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/placed.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M7" visible true
save_image -resolution 0.1 $flow_dir/placed.png
