# Clocks of the functional modes; the mode file sets plan to a or b, and grade to 2 for speed grade 2
set idle [expr {$plan eq "a" ? "b" : "a"}]
if {![info exists grade]} {
    set grade 1
}

# Plan periods by speed grade. Plan B stays at 80% of plan A's rate in both grades.
array set plan_period {1,a 1000 1,b 1250 2,a 900 2,b 1125}
set period_a $plan_period($grade,a)
set period_b $plan_period($grade,b)

# Port clocks
create_clock -name clk_a -period $period_a [get_ports clk_a]
create_clock -name clk_b -period $period_b [get_ports clk_b]
create_clock -name clk_host -period 2000 [get_ports clk_host]

# clk_core is made at the OR3 that joins the switch legs, so that the timer never has to pass
# an edge through a clock gate whose enable it cannot see.
create_generated_clock -name clk_core -combinational -source [get_ports clk_$plan] -master_clock clk_$plan \
    [get_pins u_clock_switch?u_or/Y]

# The idle plan leg is stopped at its gate output. Its enable register is held low by the
# switch handshake, which no constant can express without holding a gate enable.
set_case_analysis 0 [get_pins u_clock_switch?u_gate_$idle/GCLK]

# clk_scan is stopped outside shift; held low, it needs no clock and no input delay
set_case_analysis 0 [get_ports clk_scan]

# Uncertainty: 3% of the period for setup
# setup_aim (ps, 0 unless the flow's ECO asks for setup slack in hand) is added to every setup
# uncertainty here and taken off every bound of the crossings
if {![info exists ::setup_aim]} {
    set ::setup_aim 0
}
set core_period [expr {$plan eq "a" ? $period_a : $period_b}]
set_clock_uncertainty -setup [expr {0.03 * $period_a + $::setup_aim}] [get_clocks clk_a]
set_clock_uncertainty -setup [expr {0.03 * $period_b + $::setup_aim}] [get_clocks clk_b]
set_clock_uncertainty -setup [expr {60 + $::setup_aim}] [get_clocks clk_host]
set_clock_uncertainty -setup [expr {0.03 * $core_period + $::setup_aim}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [all_clocks]

set host_clock clk_host
set host_period 2000
array set period [list clk_a $period_a clk_b $period_b clk_host 2000 clk_core $core_period]

# Groups of clocks that never time against each other, for the crossing bounds
set clock_groups [list [list clk_core clk_$plan] [list clk_$idle] [list clk_host]]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
