# Detailed route, fill, the routed checkpoint, and timing of every mode on extracted wires
source flow/common.tcl
open_stage_corners route_global
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing only starts on a design whose timing is nearly met on its global routes
estimate_parasitics -global_routing
reread_modes
foreach {mode file} $mode_constraints {
    foreach corner {slow fast} {
        set setup [worst_slack -max -scene ${mode}_$corner]
        set hold [worst_slack -min -scene ${mode}_$corner]
        if {min($setup, $hold) < $route_slack_floor} {
            error [format "route_detail: %s_%s misses by %.1f ps setup, %.1f ps hold on global routes" $mode $corner $setup $hold]
        }
    }
}

# Fill goes in ahead of the router, which then keeps clear of the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $flow_dir/reports

# Signals keep off M1 and reach the cells' M1 pins through VIA12 alone. An M1 jog across a pin's
# 18 nm bar covers the gate contact there on both sides and breaks V0.M1.AUX.3.
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# The database and DEF are written before extraction, which drops the router's patches
save_stage routed

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_modes
report_modes routed
report_clock_insertion routed
