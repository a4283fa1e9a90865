# Mode shift: scan chains shift on clk_scan
set mode shift
source constraints/clocks_shift.tcl

# Shift: the switch's scan leg and the test multiplexer pass clk_scan, and synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads its scan input, and every clock-gate wrapper is held open
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
