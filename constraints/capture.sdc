# Mode capture: one clk_scan pulse after the load, so every register takes its functional input
set mode capture
source constraints/clocks_shift.tcl

# Capture: the switch's scan leg and the test multiplexer pass clk_scan, and synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]

# scan_en is the tester's input that falls before the capture pulse and rises after it, so it is
# left free and timed at half the clk_scan period to every scan multiplexer and clock-gate test
# enable. The functional data paths and clock-gate enables are timed with it, as with scan_en low.
set scan_en_free 1
source constraints/ports.tcl
source constraints/crossings.tcl
