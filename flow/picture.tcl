# Picture of the routed block, read from its DEF
source flow/settings.tcl
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$flow_dir/final/$top.png"}]

read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/final/$top.def

# The view is drawn in a GUI session of its own, since display controls need one. Supply
# straps are hidden, so that the cells and signal routes show.
set view [join [list \
    "gui::fit" \
    "gui::set_display_controls {Misc/Detailed view} visible true" \
    "gui::set_display_controls {Instances/*} visible true" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    [list save_image -width $width [file normalize $image]]] "\n"]
gui::show $view false
