# clk_core insertion delay from the plan clock pin through the switch to every register and SRAM
source scripts/clock_session.tcl
set limit 350.0

if {$mode ni {func_a func_b}} {
    error "clk_core has a plan clock pin only in func_a and func_b"
}
set plan_clock clk_[string index $mode end]

# Times count from the pin. The timer puts the delay of the constraints' driving cell on the
# port itself, so the arrival at the first cell behind the pin is taken off every figure. That
# also drops the few microns of wire from the pin to that cell, well under a picosecond.
set pin_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm $plan_clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pin_loads [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $plan_clock]
    }
}
set pin_time [tcl::mathfunc::min {*}$pin_loads]

# Trunk to the leg's gate, then through the gate and the OR3 of the switch
set trunk [expr {[late_arrival [get_pins u_clock_switch?u_gate_[string index $mode end]/CLK] $plan_clock] - $pin_time}]
set switch_out [expr {[late_arrival [get_pins $core_clock_root/Y] clk_core] - $pin_time}]

# Every sink of the tree
lassign [clock_sinks clk_core] registers macros
set arrivals {}
foreach pin [concat $registers $macros] {
    dict set arrivals [get_full_name $pin] [expr {[late_arrival $pin clk_core] - $pin_time}]
}
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set average [mean $times]
set last_sink [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]

puts [format "%s: clk_core insertion from the %s pin (driver %.1f ps before it), late arrivals over %d registers and %d SRAMs" \
    $mode $plan_clock $pin_time [llength $registers] [llength $macros]]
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
