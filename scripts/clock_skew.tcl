# Skew of each clock domain over its registers and SRAMs, with each SRAM's lead on the register mean
source scripts/clock_session.tcl
set limit 80.0

if {$mode ni {func_a func_b}} {
    error "the skew targets are for func_a and func_b"
}
set misses 0
foreach clock {clk_core clk_host} {
    lassign [clock_sinks $clock] registers macros
    set latest ""
    set earliest ""
    foreach pin [concat $registers $macros] {
        set time [late_arrival $pin $clock]
        if {$latest eq "" || $time > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $time]
        }
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $time]
        }
        dict set arrivals $clock [get_full_name $pin] $time
    }
    set register_times [lrange [dict values [dict get $arrivals $clock]] 0 [llength $registers]-1]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set register_mean [mean $register_times]
    set register_spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    puts [format "%s %s %s: skew %.1f ps over %d registers and %d SRAMs (limit %.0f ps), registers alone %.1f ps, register mean %.1f ps" \
        $mode $corner $clock $skew [llength $registers] [llength $macros] $limit $register_spread $register_mean]
    puts [format "  earliest %s at %.1f ps, latest %s at %.1f ps" {*}$earliest {*}$latest]
    foreach pin $macros {
        set name [get_full_name $pin]
        set time [dict get $arrivals $clock $name]
        puts [format "  SRAM %s at %.1f ps, lead %.1f ps on the register mean" $name $time [expr {$register_mean - $time}]]
    }
    if {$skew > $limit} {
        puts [format "MISS: %s %s %s skew %.1f ps, limit %.0f ps" $mode $corner $clock $skew $limit]
        incr misses
    }
}

if {$misses} {
    exit 1
}
puts "clock_skew $mode $corner: pass"
