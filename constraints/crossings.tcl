# Crossings between unrelated clocks and asynchronous inputs; needs clock_groups, period and setup_aim from the clocks file

# Every crossing passes a synchronizer, a Gray pointer or a handshake, so only its wire and
# logic delay is bounded, to the shorter period of the two sides. Hold does not apply between
# unrelated clocks.
foreach launch $clock_groups {
    foreach capture $clock_groups {
        if {$launch eq $capture} continue
        set bound [expr {[tcl::mathfunc::min {*}[lmap clock [concat $launch $capture] {set period($clock)}]] - $::setup_aim}]
        # Crossing bound between unrelated clocks
        set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
        # No hold check between unrelated clocks
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# The three resets are asynchronous and reach only reset synchronizers, which release on
# their own clock. Their delay, budget included, is bounded to one period of the side they reset.
set_max_delay -ignore_clock_latency [expr {$core_period - $::setup_aim}] -from [get_ports {rst_clock_n rst_core_n}]
# Reset side of the host link, bounded likewise
set_max_delay -ignore_clock_latency [expr {$host_period - $::setup_aim}] -from [get_ports rst_host_n]
# Reset assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {rst_clock_n rst_core_n rst_host_n}]
