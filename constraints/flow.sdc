# Layout constraints: func_a of speed grade 2, the tightest clock, with scan_en free so that placement and
# repair also see the shift paths
set mode flow
set plan a
set grade 2
source constraints/clocks_func.tcl

# Functional clock structure: the test multiplexer passes clk_host and every reset synchronizer is in use
set_case_analysis 0 [get_ports scan_mode]

set scan_en_free 1
source constraints/ports.tcl
source constraints/crossings.tcl
