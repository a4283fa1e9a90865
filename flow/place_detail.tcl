# Port buffers, electrical repair, legalization and timing of every mode on estimated wires
source flow/common.tcl
open_stage scan_stitch
read_timing

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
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
