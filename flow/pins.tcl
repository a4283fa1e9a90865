# Pins by edge: digitizer west, timing block north, host link east, test and resets south
source flow/common.tcl
open_stage macros
read_timing

# The chip keeps release 1.3's pins, so each goes where that release's routed layout had it. The
# edges and the placer settings above them are how those places were first found.
if {$kept_pins ne ""} {
    source $kept_pins
} else {
    foreach {edge patterns} $pin_sides {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_name $port]
            }
        }
        set_io_pin_constraint -pin_names $names -region $edge:*
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
}

save_stage pins
