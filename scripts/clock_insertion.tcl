# clk_core insertion delay from the mode's clock pin through the switch to every register and SRAM
source scripts/clock_session.tcl
set limit 350.0
set insertion [core_insertion $mode]
dict with insertion {}

set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set average [mean $times]
set last_sink [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]

puts [format "%s: clk_core insertion from the %s pin (driver %.1f ps before it), late arrivals over %d registers and %d SRAMs" \
    $mode $source $pin_time [llength $registers] [llength $macros]]
puts [format "  max %.1f ps, min %.1f ps, mean %.1f ps (limit %.0f ps)" $latest $earliest $average $limit]
puts [format "  trunk %.1f ps, switch %.1f ps, tree %.1f to %.1f ps (mean %.1f ps)" $trunk \
    [expr {$switch_out - $trunk}] [expr {$earliest - $switch_out}] [expr {$latest - $switch_out}] \
    [expr {$average - $switch_out}]]
puts [format "  latest sink %s at %.1f ps" $last_sink $latest]
foreach pin $macros {
    set name [get_full_name $pin]
    puts [format "  SRAM %s at %.1f ps" $name [dict get $arrivals $name]]
}

if {$latest > $limit} {
    puts [format "MISS: %s clk_core insertion %.1f ps at %s, limit %.0f ps" $mode $latest $last_sink $limit]
    exit 1
}
puts "clock_insertion $mode: pass"
