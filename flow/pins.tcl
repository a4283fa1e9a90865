# Pins by edge: digitizer west, timing block north, host link east, test and resets south
source flow/common.tcl
open_stage macros
read_timing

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

save_stage pins
