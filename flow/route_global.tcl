# Global route on M1 to M7 and repair on the routes of every mode. The kit's LEF has no antenna
# rules, so there is nothing to check or repair for antennas.
source flow/common.tcl
open_stage_corners cts
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route ends in an error while overflow is left, so that no detailed route starts on it
file mkdir $flow_dir/reports
global_route -verbose -congestion_report_file $flow_dir/reports/congestion.rpt

# Repair on the global routes, with the routes of changed nets made again
estimate_parasitics -global_routing
reread_modes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt

check_placement -verbose

save_stage route_global

estimate_parasitics -global_routing
report_modes route_global
report_clock_insertion route_global
