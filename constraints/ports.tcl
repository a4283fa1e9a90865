# Port drivers, loads and budgets; needs core_period, host_clock and host_period from the clocks file

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source constraints/derates.tcl

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set host_side [at_mean_arrival $host_clock]

# Shares of the period: func modes follow the specification, shift and capture give the tester half of clk_scan
if {$mode in {shift capture}} {
    set sample_share 0.5
} else {
    set sample_share 0.45
}

# Digitizer
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_side -max [expr {$sample_share * $core_period}] $samples
set_input_delay {*}$core_side -min 0 $samples

# Timing block
set markers [get_ports {mrk_trigger mrk_dwell mrk_frame}]
set_output_delay {*}$core_side -max [expr {0.5 * $core_period}] $markers
set_output_delay {*}$core_side -min 0 $markers

# Host link
set host_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$host_side -max [expr {0.5 * $host_period}] $host_inputs
set_input_delay {*}$host_side -min 0 $host_inputs
set_output_delay {*}$host_side -max [expr {0.5 * $host_period}] $host_outputs
set_output_delay {*}$host_side -min 0 $host_outputs

# Scan chains 0 to 6 run on clk_core registers and chain 7 on the host registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$host_side -max [expr {0.5 * $host_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$host_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_side -max [expr {0.5 * $host_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$host_side -min 0 [get_ports {scan_out[7]}]

# Resets, which crossings.tcl also bounds as asynchronous inputs
set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] [get_ports {rst_clock_n rst_core_n}]
set_input_delay {*}$core_side -min 0 [get_ports {rst_clock_n rst_core_n}]
set_input_delay {*}$host_side -max [expr {0.5 * $host_period}] [get_ports rst_host_n]
set_input_delay {*}$host_side -min 0 [get_ports rst_host_n]

# scan_en is timed only where the mode leaves it free
if {[info exists scan_en_free] && $scan_en_free} {
    set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
}
