# Port buffers, electrical and setup repair, legalization and timing of every mode on estimated wires
source flow/common.tcl
open_stage scan_stitch
read_timing
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Port buffers stay through every later repair, so that every port keeps a cell of its own.
# The unused host data bits would otherwise lose theirs and leave their ports unconstrained.
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        lappend port_buffers [get_cells -of_objects $pin]
    }
}
set_dont_touch [lsort -unique $port_buffers]
repair_design

# Setup only: hold waits for the clock tree, since ideal clocks would pad the wrong ends
repair_timing -setup
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage placed

# Timing at SS of each mode, on wires estimated from the placement
file mkdir $flow_dir/reports
foreach {mode file} $mode_constraints {
    read_sdc -mode $mode $file
    define_scene $mode -mode $mode -liberty $lib_files
}
estimate_parasitics -placement
foreach {mode file} $mode_constraints {
    set report [open $flow_dir/reports/placed_$mode.rpt w]
    set figures [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode \
        [worst_slack -max -scene $mode] [total_negative_slack -max -scene $mode] \
        [worst_slack -min -scene $mode] [total_negative_slack -min -scene $mode]]
    puts $report $figures
    close $report
    puts "placed: $figures"
    report_checks -scenes $mode -path_delay max -group_path_count 5 -format end >> $flow_dir/reports/placed_$mode.rpt
    report_checks -scenes $mode -path_delay max -fields {slew capacitance} >> $flow_dir/reports/placed_$mode.rpt
    report_checks -scenes $mode -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/placed_$mode.rpt
}

# Netlist of the placed design for the equivalence check
write_verilog $flow_dir/placed.v
