# The clk_core buffer that drives one register clock pin 150 ps slow, so its registers lag the rest
set sink [lindex [all_registers -clock clk_core -clock_pins] 0]
set leaf [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
if {[llength $leaf] != 1} {
    error "no single driver on the clock net of [get_full_name $sink]"
}
set inputs [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction == input"]
set_assigned_delay -cell -from $inputs -to $leaf 150
puts "slowed [get_full_name $leaf], driver of [get_full_name $sink]"
