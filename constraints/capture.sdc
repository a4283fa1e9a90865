# Mode capture: one clk_scan pulse with scan_en low, so every register loads its functional input
set mode capture
source constraints/clocks_shift.tcl

# Capture: the switch's scan leg and the test multiplexer pass clk_scan, and synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]
# Capture: scan flops load their data inputs, and clock-gate wrappers follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
