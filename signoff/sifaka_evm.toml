# Sign-off configuration of the flat block; the limits come from the specification's locked file.
include = ["signoff/sifaka_evm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 2

# The layout's build folder; -D flow=DIR judges another one. base is release 1.3's layout,
# rebuilt from its commit, whose outline and pins the chip keeps.
[vars]
flow = "build/flow"
base = "build/base/flow"

[files]
synth = "$flow/synth/sifaka_evm.v"
def = "$flow/final/sifaka_evm.def"
gds = "$flow/final/sifaka_evm.gds"

# Release 2.0 lays the base layers again from the RTL, so cells, places, wires and the clock tree
# are new. The chip keeps its floorplan and its routes to the block, so the outline, the pins,
# their order and the ports stay those of release 1.3's routed layout, which release 1.4 kept.
[frozen]
start = "$base/final/sifaka_evm.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a base-layer spin in the kept outline: every base layer, the placement, the netlist, the logic and the clock tree are laid again, while the chip's floorplan keeps the outline, pins and ports of release 1.3 and 1.4"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

# Speed grade 2: the same layout with plan A at 0.900 ns and plan B at 1.125 ns
[[mode]]
name = "func_a_g2"
sdc = ["constraints/func_a_g2.sdc"]

[[mode]]
name = "func_b_g2"
sdc = ["constraints/func_b_g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan flops replace the plain ones after the floorplan, and the chains are stitched after global
# placement. The RTL has the scan ports but ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains in the layout"

# Clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_plan_select.select_q"]
reason = "plan select from clk_host into each switch leg, through two flops on that leg's clock"

# The same select holds each leg's first flop cleared while it names the other leg
[[crossing]]
scheme = "reset"
from = ["u_host.u_plan_select.select_q"]
to = ["u_clock_switch.plan_sel_a_stage1_q", "u_clock_switch.plan_sel_b_stage1_q"]
reason = "asynchronous clear of each leg's first select flop while the select names the other leg; the second flop, on the leg's clock, is its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.enable_a_q", "u_clock_switch.enable_b_q"]
reason = "each leg's gate enable, seen by the other leg and by the plan select through two flops"

# Result FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_result_fifo.write_gray_q", "u_host.u_result_fifo.read_gray_q"]
reason = "Gray-coded pointers, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_result_fifo.word_q"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_fifo_core.stage_q[1]", "u_rst_sync_fifo_host.stage_q[1]"]
reason = "each FIFO side tells the other that it is out of reset"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_crossing.request_q"]
gated_by = ["u_rst_hold_core.hold_q"]
reason = "four-phase request; its synchronizer is cleared by the stretched core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_crossing.ack_q"]
reason = "four-phase acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_crossing.bundle_kind_q", "u_host.u_crossing.bundle_tag_q", "u_host.u_crossing.bundle_addr_q", "u_host.u_crossing.bundle_data_q"]
reason = "command held while the request is high, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_crossing.rsp_answer_q", "u_host.u_crossing.rsp_status_q", "u_host.u_crossing.rsp_data_q"]
reason = "answer held while the acknowledge is high, taken when the synchronized acknowledge rises"

# Core status seen by the host
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_hold_core.hold_q"]
reason = "core reset state, told to the host side"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_clock_monitor.divider_q[2]"]
reason = "clk_core divided by eight, so that every change lasts several clk_host cycles"

# Asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_clock_n"]
to = ["u_clock_switch.*"]
reason = "clears the switch legs without synchronization: each copy of the plan select clears to the other leg's plan, so at release only a first synchronizer stage can see its input change"

[[crossing]]
scheme = "reset"
from = ["rst_clock_n", "rst_core_n", "rst_host_n"]
reason = "asynchronous resets, released through reset synchronizers on each clock"

# Hand-off views, committed from make handoff and held to a fresh build
[[rebuilt]]
committed = "views/sifaka_evm.lef"
built = "build/handoff/sifaka_evm.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/lib/*.lib"

# Power outside the SRAMs on the workload: release 1.3 is to take at least 20% less than
# release 1.2's 49.06 mW (run r23)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 39.25
