# Skew of each clock domain over its registers and SRAMs, with each SRAM's lead on the register mean
source scripts/clock_session.tcl
set limit 80.0
if {$mode in {shift capture}} {
    open_clock_gates $mode
}

set misses 0
foreach clock [skew_domains $mode] {
    set domain [domain_skew $clock]
    dict with domain {}
    puts [format "%s %s %s: skew %.1f ps over %d registers and %d SRAMs (limit %.0f ps), registers alone %.1f ps, register mean %.1f ps" \
        $mode $corner $clock $skew [llength $registers] [llength $macros] $limit $register_spread $register_mean]
    puts [format "  earliest %s at %.1f ps, latest %s at %.1f ps" {*}$earliest {*}$latest]
    foreach pin $macros {
        set name [get_full_name $pin]
        set time [dict get $arrivals $name]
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
