# Clocks of shift and capture

# Port clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1250 [get_ports clk_b]
create_clock -name clk_host -period 2000 [get_ports clk_host]

# clk_core is made again at the OR3, from clk_scan, so that its definition does not rest on how a
# timer treats the scan leg's gate, whose enable scan_mode holds at 1
create_generated_clock -name clk_core -combinational -source [get_ports clk_scan] -master_clock clk_scan \
    [get_pins u_clock_switch?u_or/Y]

# Both plan legs are stopped at their gate outputs, since scan_mode holds their enable registers low
set_case_analysis 0 [get_pins u_clock_switch?u_gate_a/GCLK]
set_case_analysis 0 [get_pins u_clock_switch?u_gate_b/GCLK]

# Uncertainty: 3% of the period for setup
# setup_aim (ps, 0 unless the flow's ECO asks for setup slack in hand) is added to every setup
# uncertainty here and taken off every bound of the crossings
if {![info exists ::setup_aim]} {
    set ::setup_aim 0
}
set_clock_uncertainty -setup [expr {300 + $::setup_aim}] [get_clocks {clk_scan clk_core}]
set_clock_uncertainty -setup [expr {30 + $::setup_aim}] [get_clocks clk_a]
set_clock_uncertainty -setup [expr {37.5 + $::setup_aim}] [get_clocks clk_b]
set_clock_uncertainty -setup [expr {60 + $::setup_aim}] [get_clocks clk_host]
set_clock_uncertainty -hold 8 [all_clocks]

set core_period 10000
set host_clock clk_scan
set host_period 10000
array set period {clk_scan 10000 clk_core 10000 clk_a 1000 clk_b 1250 clk_host 2000}

# Groups of clocks that never time against each other, for the crossing bounds.
# clk_host reaches no register here, as the test multiplexer passes clk_scan, so in capture the
# paths between core and host registers are timed as ordinary paths of clk_scan. Only the switch
# legs' registers stay on clk_a and clk_b, held cleared by scan_mode.
set clock_groups [list [list clk_core clk_scan] [list clk_a] [list clk_b]]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
