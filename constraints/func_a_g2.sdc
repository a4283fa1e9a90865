# Mode func_a_g2: speed grade 2, clk_core runs from clk_a
set mode func_a_g2
set plan a
set grade 2
source constraints/clocks_func.tcl

# Functional mode: the scan leg of the switch is off, the test multiplexer passes clk_host,
# and every reset synchronizer is in use
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops load their data inputs, and clock-gate wrappers follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
