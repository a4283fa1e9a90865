# Both trunk tail buffers 300 ps slow, so every clk_core sink arrives late by the same amount
set tails [get_pins -quiet *_trunk_tail*/Y]
if {[llength $tails] != 2} {
    error "expected the two trunk tail buffers, found [llength $tails]"
}
foreach output $tails {
    set inputs [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    set_assigned_delay -cell -from $inputs -to $output 300
}
