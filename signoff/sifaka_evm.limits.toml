# Sifaka-EVM analyzer: the specification's limits for the block sifaka_evm.
# Modes: func_a (clk_core from clk_a), func_b (clk_core from clk_b), shift and capture (clk_scan),
# and speed grade 2's func_a_g2 and func_b_g2 (clk_a at 0.900 ns, clk_b at 1.125 ns) on the same layout.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on synthesized cells: 84,678 at EQ_TAPS 4 in the first synthesis

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0  # estimated power of each SRAM for the drop analysis
macro_mw.fakeram_256x128 = 3.0

# Clocks: setup uncertainty 3% of the period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func_a"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_b"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# Speed grade 2: plan A at 1.111 GHz (555.6 Mbaud), plan B at 888.9 MHz, the same 3% and 8 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func_a_g2"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_b_g2"]
period_ns = 1.125
uncertainty_ns = [0.008, 0.03375]

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a_g2", "func_b_g2"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a_g2", "func_b_g2"]
period_ns = 1.125
uncertainty_ns = [0.008, 0.03375]

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_host"]
modes = ["func_a", "func_b", "shift", "capture", "func_a_g2", "func_b_g2"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# In shift and capture, clk_core is generated at the switch output from clk_scan.
[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Sample bus from the digitizer, timed against clk_core: 45% of the period.
[[timing.port]]
name = ["smp_*"]
modes = ["func_a", "func_b", "func_a_g2", "func_b_g2"]
input_pct = [0.0, 45.0]

# Trigger, dwell and frame markers to the timing block: 50% of the period.
[[timing.port]]
name = ["mrk_*"]
modes = ["func_a", "func_b", "func_a_g2", "func_b_g2"]
output_pct = [0.0, 50.0]

# Host link, AXI4-Stream ingress and egress on clk_host: 50% each way.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func_a", "func_b", "func_a_g2", "func_b_g2"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Any other timed port of a functional mode (scan ports while they are idle).
[[timing.port]]
name = ["*"]
modes = ["func_a", "func_b", "func_a_g2", "func_b_g2"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift and capture at 100 MHz: tester timing at half the clk_scan period.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: one symbol per two core cycles.
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 499.5

# Outline derived at release 1.2 from the scan netlist: 54% starting utilization, 1.2:1
# (die 214.272 x 179.280 um). The chip's floorplan reserves this area; the block may shrink, not grow.
[[goal]]
figure = "die_area_um2"
max = 38415
