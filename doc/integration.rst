Sifaka-EVM integration notes
============================

``sifaka_evm`` is a DVB-S2X beam-hopping EVM analyzer for one receive channel.
It is one flat ASAP7 block with seven SRAMs and a grid of spare cells, built
for 1.0 GHz at SS (0.63 V, 100 C) with hold at FF. Parts that also pass at
1.111 GHz are sold as speed grade 2. Six modes are timed on one layout. The
base grade has four: func_a (clk_core from clk_a), func_b (clk_core from
clk_b), and the scan modes shift and capture (clk_core from clk_scan). Grade 2
adds func_a_g2 and func_b_g2, which are func_a and func_b with plan A at
0.900 ns and plan B at 1.125 ns, and it uses the same shift and capture. What
the block does at its ports is specified in the interface document
(*Sifaka-EVM interface*) and everything behind them in the specification
(*Sifaka-EVM specification*).

This is release 2.5. It changes one thing in the RTL, in the egress: when
rst_host_n is asserted, alone or with rst_core_n or rst_clock_n, while a
packet is open at the port, the error trailers that close it are counted as
they enter the egress register slice, and no other word enters until the
last of them has (*Resets*). In release 2.4 an answer could take the second
trailer's place when the receiver held m_axis_tready low after the release.
No port, register address or readout word changes. The block was laid out
again from synthesis in the kept outline, core and pins, so the base masks,
the cells, their places, the wires and the clock tree are new. The hand-off
LEF in ``views/`` is byte for byte release 2.4's, which is that of releases
1.3 to 2.4, with the same size, pins, pin order and obstructions, so the
chip's floorplan and its routes to the block stand. The twelve timing models
are new (*Timing models*), and the chip should read them and the clock report
(*Sifaka-EVM clock report*) of release 2.5.

Speed grade 2 came with release 2.1. The same netlist and layout serve both
grades, and a part's grade is set by test.

Release 2.5's layout of record is run r41. Its flow ran from synthesis to
GDS, and its hand-off views, clock report and sign-off with ``--record`` ran
on that layout in the same build folder. Every figure in these notes comes
from r41 unless it names another run or release. The release-form sign-off
run r42 on the same layout replaced r41's timing and drop reports, so the
slacks per port and interface, the capture figures, the CORDIC pair under
*Open items* and the drop at the standard cells were read from r42's reports
and name r42. Its worst setup and hold slack in every mode and corner equal
r41's. The one figure that neither run gives, the ideal-clock example under
*Timing models*, is still that of run r18. See *Open items* for what is not
checked.

Speed grades
------------

Both grades use the same GDS, netlist, SPEF and abstract. The chip picks the
constraints and timing models of the grade that it is built for. Each mode
has its own SDC (``build/handoff/sdc/MODE.sdc``) and a model at each corner
(``views/sifaka_evm_MODE_ss.lib`` and ``views/sifaka_evm_MODE_ff.lib``):

.. list-table::
   :header-rows: 1

   * - mode
     - grade
     - clk_core from
     - clk_core period
   * - func_a
     - base
     - clk_a
     - 1.000 ns
   * - func_b
     - base
     - clk_b
     - 1.250 ns
   * - func_a_g2
     - 2
     - clk_a
     - 0.900 ns
   * - func_b_g2
     - 2
     - clk_b
     - 1.125 ns
   * - shift
     - both
     - clk_scan
     - 10.0 ns
   * - capture
     - both
     - clk_scan
     - 10.0 ns

A base-grade part is timed in func_a, func_b, shift and capture, and a
grade-2 part in func_a_g2, func_b_g2, shift and capture. clk_host and
clk_scan keep their periods in both grades. The abstract
(``views/sifaka_evm.lef``) and the pins serve both grades.

Outline and pins
----------------

The die is 213.300 x 178.470 um, the size in the LEF, with the core
(208.980 x 174.150 um) 2.16 um inside it on every side. Both have been the
same since release 1.3. Signals are routed on M2 to M7 (run r41 has no signal
wire on M1), and nothing of the block lies above M7. Every signal pin sits on
the die edge, 0.084 x 0.024 um on M4 on the west and east edges and
0.024 x 0.084 um on M5 on the north and south edges. Positions are pin
centres along the edge from the die's lower left corner, read from the LEF in
``views/``. Within a bus the bits are not in order, and the LEF gives each
pin:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - position (um)
   * - plan clocks
     - clk_b, clk_a
     - west, M4
     - y = 91.788, 93.324
   * - sample bus
     - smp_valid, smp_q[11:0], smp_i[11:0]
     - west, M4
     - y = 48.012 to 57.516
   * - markers
     - mrk_trigger, mrk_dwell, mrk_frame
     - north, M5
     - x = 159.660 to 161.292
   * - host clock
     - clk_host
     - east, M4
     - y = 73.356, just below the egress pins
   * - egress
     - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east, M4
     - y = 76.332 to 94.668
   * - ingress
     - s_axis_tdata[63:0], s_axis_tvalid, s_axis_tlast, s_axis_tready
     - east, M4
     - y = 101.964 to 127.020
   * - scan inputs
     - scan_in[7:0]
     - south, M5
     - x = 5.100 to 5.772
   * - scan enable
     - scan_en
     - south, M5
     - x = 123.852
   * - scan outputs
     - scan_out[7:0]
     - south, M5
     - x = 130.860 to 131.820
   * - test mode
     - scan_mode
     - south, M5
     - x = 167.340
   * - resets
     - rst_core_n, rst_host_n, rst_clock_n
     - south, M5
     - x = 168.972 to 172.812
   * - scan clock
     - clk_scan
     - south, M5
     - x = 176.940

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - clk_a
     - port, west
     - 1.000 ns (grade 2: 0.900 ns)
     - asynchronous to clk_b and clk_host
   * - clk_b
     - port, west
     - 1.250 ns (grade 2: 1.125 ns)
     - asynchronous to clk_a and clk_host
   * - clk_core
     - generated at the clock switch output (``u_clock_switch.u_or/Y``)
     - 1.000 or 1.250 ns (grade 2: 0.900 or 1.125 ns), 10.0 ns in shift and
       capture
     - clk_a in func_a and func_a_g2, clk_b in func_b and func_b_g2, clk_scan
       in shift and capture
   * - clk_host
     - port, east, through a test multiplexer
     - 2.000 ns
     - asynchronous to both plan clocks
   * - clk_scan
     - port, south
     - 10.0 ns
     - shift and capture only, and it then also clocks the clk_host registers

clk_core clocks every analyzer register, all seven SRAMs, the sample bus, the
markers and scan chains 0 to 6. In the four functional modes clk_scan,
scan_mode and scan_en must be held low.

The port budgets below count from the mean clock arrival at the block's port
registers, so that is the latency that the front end and the host DMA blocks
must be balanced against. The clock report's timing sessions give the mean
over each domain's registers, counted from the edge at the BUFx4 driver that
the constraints place ahead of the pin. The sign-off timing gives the mean
over each clock's registers, SRAMs and clock gates left out. It extracts its
own parasitics, and we have not traced the difference between the two further,
so the chip should allow for both figures (ps, run r41). The grade-2 modes
time the same tree as func_a and func_b, and the clock report gives the same
arrivals for them.

.. list-table::
   :header-rows: 1

   * - clock at the registers
     - SS, clock report
     - FF, clock report
     - SS, sign-off
     - FF, sign-off
   * - clk_core, func_a and func_a_g2
     - 287.2
     - 179.6
     - 261.1
     - 164.0
   * - clk_core, func_b and func_b_g2
     - 285.4
     - 177.8
     - 260.2
     - 163.2
   * - clk_core, shift and capture (from clk_scan)
     - 287.1
     - 181.2
     - 269.0
     - 174.8
   * - clk_host, functional modes
     - 178.5
     - 101.9
     - 163.4
     - 93.2
   * - clk_scan to the clk_host registers, shift and capture
     - 225.8 (capture)
     - 134.1 (capture)
     - 213.6
     - 133.2

Over the whole tree, clk_core reaches its registers and SRAMs at 261.8 to
304.7 ps in func_a and 260.0 to 302.9 ps in func_b at SS, and at 161.1 to
191.1 ps (func_a) and 159.2 to 189.2 ps (func_b) at FF (run r41, clock
report, counted from the driver's edge). func_a_g2 and func_b_g2 have the
same figures as func_a and func_b. The limit is 350 ps. In shift and capture
the range is 261.8 to 304.6 ps at SS and 162.6 to 192.7 ps at FF. The skew of
clk_core is 42.9 ps at SS and 30.0 ps at FF, against 41.8 and 29.9 ps in
release 2.4 and a limit of 80 ps (*Sifaka-EVM clock report*). The sign-off
puts the clock at every port register within 8.3 ps of the mean on clk_core
(42 registers) and within 6.3 ps on clk_host (224 registers) in the
functional modes (run r41).

Plan switch
-----------

The host selects the plan with a PLAN packet (opcode 0x03, data bit 0: 0 for
plan A, 1 for plan B), which is always answered ACK OK. A switch takes the
following steps:

1. The digitizer starts the new plan's clock.
2. The host sends PLAN.
3. The host reads PLAN_STATUS (0x8000) until bit 5 (switch in progress) is 0
   and the new leg's bit (3 for A, 4 for B) is 1.
4. Only then may the digitizer stop the old clock, and it must stop it low.

Both clocks must run through the switch, because each leg's enable changes on
its own clock. During the switch clk_core stays low for a few cycles and never
carries a pulse shorter than the shorter high phase of the two plan clocks,
0.5 ns at the base grade and 0.45 ns at grade 2. The sample bus follows
clk_core, so the digitizer sends samples on the new plan's clock from then
on. The analyzer relocked after 2,863 symbols going to plan B and 2,023 going
back to A, against a limit of 4,000 (testbench in the sign-off of run r41,
at the base grade). The plan-switch simulation runs 30 switches on the RTL of
release 2.5. At the base grade (``make plan-switch``) the narrowest clk_core
pulse was 0.500 ns, and the analyzer relocked within 2,493 symbols on plan A
and 2,208 on plan B. At grade 2 (``make plan-switch-g2``) the narrowest pulse
was 0.450 ns, and it relocked within 2,498 symbols on plan A and 2,205 on
plan B.

A PLAN that arrives during a switch is held as pending (PLAN_STATUS bit 1,
with the pending plan in bit 2) and applied when the switch is done. A later
PLAN replaces it. A clock stopped high holds its clock gate open until it
falls, and no reset can force that. rst_clock_n recovers a switch left
waiting on a clock stopped low.

Resets
------

Three asynchronous active-low resets enter on the south edge. Each passes a
reset synchronizer on every clock it serves, so the chip needs no timing
relation between a reset and any clock. Each reset works alone and at any
time, and at power-up all three are asserted together. A packet open at the
egress when rst_host_n is asserted is closed by the error trailer whatever
resets come with it, and whatever the receiver does with m_axis_tready after
the release: no other word enters the egress until the last trailer has.
After the three together the egress first sends a
closing run of 1,025 trailer words, the last with m_axis_tlast, which a host
discards when no packet was open (interface document, *Egress packets* and
*Commands in flight at a reset*), so the first answer after power-up comes
at least 1,025 clk_host cycles after the release. The lengths are counted
with the clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
   * - rst_clock_n
     - the clock switch and the plan select (back to plan A), and the
       analyzer as rst_core_n does
     - 8 cycles of clk_b: 10 ns at the base grade, 9 ns at grade 2
   * - rst_core_n
     - the analyzer, its configuration, beam table and hop schedule
     - 16 ns (8 cycles of clk_host)
   * - rst_host_n
     - the host side of the host link, but not the plan select
     - 16 ns (8 cycles of clk_host)

After rst_clock_n, leg A starts once clk_a runs. clk_core's first edge is
the fourth clk_a rising edge after the port rises, or the fifth when the
release meets a clk_a edge. A plan written before leg A
is seen waits as pending, or is applied after 16 clk_host cycles if clk_a is
absent, so plan B can be selected on a board that never runs clk_a.
s_axis_tready is low while the host side is in reset, and a command for the
core is answered CORE_DOWN while the core is in reset or has no clock. What
becomes of a register command or readout in flight when one reset is asserted,
and what the first command after each reset gets, is given in the interface
document (*Commands in flight at a reset*). After
the core reset the analyzer clears both statistics banks (256 cycles) before it
adds any symbol. In shift and capture scan_mode holds every synchronized reset
inactive.

Port budgets
------------

The block was signed off with every input driven by BUFx4_ASAP7_75t_R, clocks
included, and every port loaded with 10 fF. Input and output delays count from
the mean clock arrival at the port registers (see *Clocks*), and each is the
same share of the period at both grades. Every data port has a register at
the boundary. A chip that drives an input more weakly or loads an output with
more than 10 fF must time those ports again with its own drivers and loads.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay, max
     - output delay, max
     - min
   * - sample bus (smp_*)
     - clk_core
     - 45%: 450 ps (func_a), 562.5 ps (func_b), 405 ps (func_a_g2),
       506.25 ps (func_b_g2)
     -
     - 0
   * - markers (mrk_*)
     - clk_core
     -
     - 50%: 500 ps (func_a), 625 ps (func_b), 450 ps (func_a_g2),
       562.5 ps (func_b_g2)
     - 0
   * - host link (s_axis_*, m_axis_*)
     - clk_host
     - 50%: 1.0 ns
     - 50%: 1.0 ns
     - 0
   * - scan_in[6:0], scan_out[6:0], in the functional modes
     - clk_core
     - 50%
     - 50%
     - 0
   * - scan_in[7], scan_out[7], in the functional modes
     - clk_host
     - 50%
     - 50%
     - 0
   * - resets
     - clock of the side they reset
     - 50%
     -
     - 0
   * - every port in shift and capture, scan_en in capture only
     - clk_scan (clk_core from clk_scan on the core side)
     - 50%: 5.0 ns
     - 50%: 5.0 ns
     - 0

So the chip must deliver each input within its share of the period after that
clock arrival and never before it, and it may use the stated share for each
output's wire and the receiver's setup. The worst slack at each interface
over all six modes (sign-off timing of run r42 on the layout of r41):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, FF
   * - sample bus
     - +261.7 ps
     - +30.8 ps
   * - markers
     - +236.4 ps
     - +64.0 ps
   * - host ingress (and m_axis_tready)
     - +516.7 ps
     - +13.8 ps (shift, capture), +20.1 ps (functional modes)
   * - host egress (and s_axis_tready)
     - +635.0 ps
     - +49.8 ps
   * - scan_in, scan_out
     - +189.6 ps
     - +33.8 ps
   * - scan_en (capture)
     - +3,853.8 ps
     - +81.8 ps
   * - resets (recovery)
     - +21.8 ps
     -

The setup figures of the sample bus, the markers, the scan ports and the
resets are those of func_a_g2, where the period is shortest. The host link
has the same setup figures in the four functional modes, because clk_host
keeps its period at grade 2. The recovery figure is rst_clock_n's path to the
clock switch (``u_clock_switch.plan_sel_b_stage2_q``), and it is the worst
setup figure of the whole block in each of the four functional modes
(+21.8 ps in func_a_g2, +71.8 ps in func_a, run r41). The worst path between
registers, +49.5 ps in func_a_g2, lies in the equalizer (``u_eq.sum_q[0]``
to ``u_eq.square_q[26]``, run r41).

Hold at the ports
-----------------

The input hold figures above are counted with a minimum input delay of 0, so
the block gives the chip no more than 13.8 ps (s_axis_tdata[52] in shift
and capture, run r42 on the layout of r41) beyond the rule that an input must
not change before the clock reaches the port registers. We suggest that the
chip treat that rule as its own hold constraint and keep a hold margin of its
own at the top. Outputs change no earlier than 49.8 ps (m_axis_tdata[16],
run r41) after the mean clock arrival at the port registers at FF, and the
receiver's hold and clock lateness must fit in that. The worst hold slack of
the whole block, 6.8 ps at FF in every mode (run r41), lies on a scan link
inside the block (``u_eq.g_tap[3].u_tap.x_q[8]`` to the scan input of
``u_eq.line_q[12][5]``), not at a port.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide, running over the
whole core height (y = 2.151 to 176.319 um): 19 for VDD at x = 6.704 +
10.8 k um (k = 0 to 18) and 20 for VSS at x = 4.160 + 10.8 k um (k = 0 to
19), centre lines. They have been the same since release 1.3. The chip's M8 grid
lands on them.

The drop analysis assumed horizontal M8 straps of the chip alternating VDD and
VSS every 20 um, VDD at y = 10 + 40 k um and VSS at y = 30 + 40 k um in block
coordinates, with a feed point at every crossing of a strap with an M7 strap
of its own rail (95 for VDD, 80 for VSS). The specification's *Power grid*
shows why the drop depends on that placement. A shift of the M8 grid by other
than a multiple of 40 um needs the analysis run again.

.. list-table::
   :header-rows: 1

   * - figure (run r41, static, 0.7 V, on the workload)
     - VDD
     - VSS
   * - worst drop
     - 8.4 mV (1.19%), inside capture bank 0, at (26.50, 23.33) um
     - 9.0 mV (1.29%), inside capture bank 1, at (43.22, 22.94) um
   * - worst drop at a standard cell (run r42)
     - 6.1 mV, at a clock buffer near the west edge, at (7.18, 31.05) um
     - 6.8 mV, at a clock buffer just above capture bank 0, at
       (30.56, 48.06) um
   * - limit for the whole path from the chip's supply
     - 3%
     - 3%
   * - left for the chip down to the feed points
     - 1.81% (12.6 mV)
     - 1.71% (12.0 mV)

The two capture banks at the west end of the south edge set the worst drop,
bank 0 on VDD and bank 1 on VSS, and on VDD bank 1 comes within 0.2 mV of
bank 0. These figures rest on the estimated SRAM power (see *SRAMs*). The
standard-cell figures were read from the node voltages of the sign-off run
r42, whose worst drop on each rail equals r41's, with the SRAMs and the fill,
tap and end cells left out. The drop was computed at the typical supply of
0.7 V. Against the slow corner's 0.63 V the VSS drop of 9.05 mV is 1.44%.

Scan
----

Shift runs with scan_mode and scan_en at 1 and clk_scan at 100 MHz. The
synchronized resets are then held inactive and the plan clocks may run, since
their switch legs are held off. Eight chains run from scan_in[i] to
scan_out[i] and hold all 18,258 scan flops, the carrier lock registers of
release 1.4 among them. The scan flops (SDFH, in every size and threshold
voltage that repair chose) have only QN, so a chain inverts its data once per
flop and per inverter, and the parity below tells whether scan_out shows the
loaded bit or its complement. The flops and inversions were counted by
following each chain from scan_in to scan_out through the routed layout of run
r41, with the netlist writer of the scan-shift simulation. The clock switch
registers, the reset synchronizers and the spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock in shift
     - registers
     - flops
     - inversions
   * - 0
     - clk_core
     - analyzer
     - 2,394
     - 2,492 (even)
   * - 1
     - clk_core
     - analyzer
     - 2,394
     - 2,486 (even)
   * - 2
     - clk_core
     - analyzer
     - 2,394
     - 2,552 (even)
   * - 3
     - clk_core
     - analyzer
     - 2,394
     - 2,460 (even)
   * - 4
     - clk_core
     - analyzer
     - 2,394
     - 2,422 (even)
   * - 5
     - clk_core
     - analyzer
     - 2,394
     - 2,430 (even)
   * - 6
     - clk_core
     - analyzer
     - 2,395
     - 2,399 (odd)
   * - 7
     - clk_scan through the clk_host multiplexer
     - host side
     - 1,499
     - 1,503 (odd)

The chains were stitched again on the new placement. They hold as many
flops as in release 2.4, but their order and inversions are new, so scan
patterns made for an earlier release must be made again. A full load takes
2,395 shifts, 23.95 us at 100 MHz. In shift the tester has half the period
each way at the scan ports, with at least 4.46 ns of setup slack left and a
worst hold slack of 33.8 ps (scan_in[5]) at FF (run r42 on the layout of
r41). Inside the block the worst shift hold slack is 6.8 ps at FF, on a scan
link (``u_eq.g_tap[3].u_tap.x_q[8]`` to ``u_eq.line_q[12][5]``, run r41).

Capture
-------

Capture runs the block's functional logic for one or more clk_scan cycles
between a load and an unload of the chains. A test runs as follows:

1. scan_mode goes high and stays high for the whole test. It opens the clock
   switch's scan leg, turns the clk_host test multiplexer to clk_scan and
   holds every synchronized reset inactive. The plan clocks may run, since
   scan_mode holds both plan legs off.
2. The chains are loaded with scan_en high (*Scan*).
3. scan_en goes low, and the tester gives the capture pulse or pulses on
   clk_scan. Each flop loads its functional input and each clock gate follows
   its functional enable, so a pulse reaches only the registers that would
   load in that cycle of func_a or func_b.
4. scan_en goes high again, and the chains are unloaded while the next
   pattern is loaded.

The capture constraints (``build/handoff/sdc/capture.sdc``) run clk_scan at
100 MHz with 300 ps of setup and 8 ps of hold uncertainty. clk_core is
generated from clk_scan at the switch output through the scan leg, and the
host registers take clk_scan through the test multiplexer. Every register of
clk_core and clk_host is therefore on one clock, and the paths between the
host side and the core (the register crossing, the result FIFO, the reset and
status synchronizers, the clock monitor and the plan select) are timed as
ordinary paths for setup at SS and hold at FF, with no exception. Only the
switch legs' registers stay on clk_a and clk_b, cleared by scan_mode, so the
paths into them remain bounded crossings. The tester has half the clk_scan
period at every port. scan_en is left free with the same budget, so its tree
to every SE pin is timed as well.

The sign-off timing of capture (run r42 on the layout of r41) gives, for the
two clocks of the block's registers:

.. list-table::
   :header-rows: 1

   * - registers (clock in the constraints)
     - setup, SS
     - hold, FF
   * - core (clk_core from clk_scan)
     - +3,853.8 ps, scan_en to ``u_stat.u_packer.held_frame_seq[6]``
     - +6.8 ps, ``u_eq.g_tap[3].u_tap.x_q[8]`` to the scan input of
       ``u_eq.line_q[12][5]``
   * - host (clk_scan)
     - +3,990.3 ps, scan_en to ``u_host.u_answer_queue.entry_q[7][30]``
     - +10.4 ps, ``u_host.u_crossing.bundle_data_q[1]`` to the scan input of
       ``u_host.u_command_queue.entry_q[6][57]``

The mode's worst setup slack, +590.4 ps at SS (run r41), lies on the clock
switch's registers on clk_a (``u_clock_switch.leg_b_seen_stage2_q``), and the
paths from the switch legs into the host side's synchronizers have at least
+768.3 ps (run r42). The core register mean lies 61.4 ps behind the host
register mean at SS and 47.1 ps at FF (run r41, *Sifaka-EVM clock report*),
so a path from a host register into the core needs that much more delay for
hold. The figures above include it.

The patterns must treat the SRAMs as unknown sources. Their contents are not
scanned, and the macro model leaves the read data undefined after an edge
with chip enable low. A register that loads SRAM read data therefore holds an
unknown value after a capture pulse and must be masked, unless the pattern
writes the SRAM word before it reads it. These are the statistics unit's
accumulator entry (``u_stat.u_accumulate.data_entry``), the reducer's sums
(``u_stat.u_reducer``), and the readout queues of the capture and the dwell
log (``u_host.u_capture.u_readout.u_queue``,
``u_host.u_dwell_log.u_readout.u_queue``). The specification's *Modes* gives
the same rule.

The capture SDC and the two capture models (*Timing models*) are meant for
the chip's own test-mode timing of the top and for the timing that its ATPG
tool reads, at either grade.

Spare cells
-----------

The block carries 1,425 spare cells for metal-only fixes, in 95 clusters
spread over the core (gates, inverters, AO22 cells used as multiplexers, flops
and tie cells, 173.1 um2 in all), and all of them are free. They drive
nothing. Their inputs are tied low, their outputs are open and their flops get
no clock, so they add no port, path or scan flop, and the chip sees them only
in the netlist and the cell count. The spare-cell check on the routed layout
of run r41 finds every cluster complete (190 each of the NAND2, NOR2, inverter
and flop cells, 95 of each other kind), no spare in use, and all 190 spare
flop clocks tied low. Every spare flop lies within 62.5 um of an ungated
clk_core leaf (7.4 um on average). The spares are 1.21% of the 14,279.5 um2 of
logic cells (run r41, SLVT check). A later fix of the block can then keep its
outline, pins and base layers and change wires and vias only (*Sifaka-EVM
specification*, *Spare cells*).

SRAMs
-----

The seven SRAMs (fakeram_256x64 and fakeram_256x128 of the ASAP7 platform)
have a typical-only Liberty view, used at every corner with twice the derate
of the cells (10%). Every path into or out of an SRAM is therefore an
estimate, and so is the SRAMs' share of the power. The SRAMs take 40.7 mW of
the 77.1 mW on the workload, which is the specification's 3 mW for each SRAM
plus the views' own, about 2.8 mW each (run r41). The logic and the clock tree
take the other 36.3 mW, against 36.0 mW in release 2.4. The activity comes
from a simulation without cell delays, so glitch power is left out. The drop
above carries the SRAM estimate. The SRAMs are empty cells in the GDS. The
chip must put real memories in their place and run timing, power and the drop
again with their views.

Hand-off
--------

The block hands over its GDS, LEF, Liberty timing models and SDC for each of
the six modes, the netlist, the SPEF and the clock report. ``make handoff``
builds the views into ``build/handoff/``, and ``make clock-report`` writes the
clock report (insertion delay, skew and SRAM clock lead per mode, from the
routed database).

Timing models
~~~~~~~~~~~~~

There is one model for each mode at SS and at FF, twelve in all, each written
in a timing session of its own on the routed netlist and its SPEF, because a
session with both corners loaded gives the fast view slow delays. The func_a
and func_b models serve the functional timing of a base-grade chip, the
func_a_g2 and func_b_g2 models that of a grade-2 chip, and the shift models
the shift timing of both. The capture models serve test-mode timing and ATPG
at either grade (*Capture*). The model constraints are the mode's written SDC
without the port budgets and without any ``set_driving_cell``. The arcs count
from the pins, and a driver on a clock pin would otherwise add its delay to
every arc. clk_core is replaced there by the clock that feeds it in the mode
(clk_a, clk_b or clk_scan), so that every arc is related to a clock pin.

The model writer gives the arcs, the index points of their tables, the pin
capacitances and the output slews. Its setup, hold, pulse-width and period
figures carry the 5% derates, but its clock-to-output and clock tree delays
leave them out. Its reset recovery arcs ignore the resets' own budgets in the
constraints, which are ``set_max_delay`` from the reset pins without clock
latency (one core period from rst_clock_n and rst_core_n, one host period
from rst_host_n, 10 ns in shift and capture). We therefore time the block
flat again, in a session of its own with the same constraints and derates,
with every clock pin, input and output set in turn to the slews and loads of
its tables' index points. The results replace the writer's values, in these
conventions:

- A setup or recovery requirement is the period less the setup slack, and a
  hold requirement is the negative hold slack. Both count from the edge at
  the clock pin, with no uncertainty.
- A clock-to-output table holds the latest arrival at the output, or the
  earliest in the group with an ``sdf_cond``.
- The clock tree tables hold the earliest and latest arrival at any register
  clock pin.
- A pulse width is the pulse at the clock pin less the worst pulse-width
  slack at the registers, which credits clock reconvergence as sign-off
  does.
- The least period includes the constraints' setup uncertainty, as the setup
  checks of sign-off do.

Output slews carry no derate and stay as written. Every delay and check of a
model is thus flat sign-off timing at its table points, and a chip timer
interpolates between them as for any cell. Note that OpenSTA counts a
model's clock-to-output time from the clock pin only with propagated clocks.
With ideal clocks it takes the model's clock tree delay off (mrk_frame in
func_a at SS and 10 fF: 415.7 ps propagated, 157.5 ps ideal, on the models of
run r18, not measured again since).

``make handoff`` then compares every port's arcs in each model with flat
timing under the mode's written constraints, in which clk_core stays the
switch's generated clock. The clock pins and inputs are timed at 0, 60 and
250 ps slew and the outputs at 10, 30 and 70 fF. Apart from the sharp edge
these points lie between the tables' index points, so the comparison also
covers the interpolation. An arc is optimistic when the model asks less of
the chip than flat timing does: a smaller setup, recovery or hold
requirement, pulse width or period, an earlier late (or a later early)
clock-to-output time or clock arrival, or a smaller late (or a larger early)
output slew. A model fails when one arc is optimistic by more than 5 ps, or
when a port has no arc where flat timing checks it. The reports in
``build/handoff/lib/*.compare`` list every arc of every port at its worst
point. The largest difference per interface over the twelve models, on the
layout of run r41, model minus flat:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - delays and checks
     - output slews
   * - clocks (clk_*)
     - 4
     - -0.2 ps, latest clock arrival (clk_host)
     -
   * - sample bus (smp_*)
     - 25
     - -0.1 ps, hold
     -
   * - markers (mrk_*)
     - 3
     - -0.3 ps, late clock-to-output
     - -1.0 ps
   * - ingress (s_axis_*)
     - 67
     - -0.3 ps, late clock-to-output of s_axis_tready
     - -0.8 ps
   * - egress (m_axis_*)
     - 67
     - -0.3 ps, late clock-to-output
     - -1.4 ps
   * - scan (scan_*)
     - 18
     - -0.3 ps, late clock-to-output
     - -1.1 ps
   * - resets (rst_*)
     - 3
     - -0.1 ps, recovery
     -

Every model compares 531 arcs with none missing and no arc beyond 5 ps
(run r41). Each model sees three of the four clock pins, and the four
functional models leave out scan_en and scan_mode, which those modes hold
at 0.

The writer's own models fail the same comparison. On func_a at SS (run r41,
the model as written compared again with the flat timing of the hand-off)
165 of its 531 arcs miss. Its late clock-to-output arcs are up to 28.7 ps
optimistic (scan_out[6]), its latest clock arrival 16.2 ps (clk_a), and the
recovery arcs of rst_clock_n and rst_core_n against clk_host 1,130.9 and
1,130.7 ps, where the writer counted the 2.0 ns clk_host period instead of
the 1.0 ns budget.
``make check-handoff-model-derate-bad`` runs that case and must fail.

Open items
----------

What fails or is not checked on the present database. Each sign-off run
updates this table.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - paths through the SRAMs, SRAM power and the drop at the SRAMs
     - estimates on typical-only views
     - r41
   * - power and static drop at grade 2
     - upper bounds scaled from the base grade's workload run, not a run of
       the workload at grade 2's clocks
     - r41
   * - the testbench at grade 2's clocks
     - not run, as the locked bench runs at the base grade only. Grade 2's
       clock ratios are simulated by the plan-switch and crossing
       simulations on the RTL, without delays
     - r41
   * - DRC
     - sampled on 80 of the die's 396 windows, with no marker outside the
       15 rules that stock blocks also break (49,380 markers in those)
     - r41
   * - simulation of the routed netlist with delays
     - not run, as the sign-off command's gate simulation runs without delays
     - r41
   * - clock gating of the queue entries, the capture words and the
       reducer's registers
     - gated as a whole, not entry by entry, because synthesis puts no gate
       behind a gate of the RTL, which the equivalence check cannot prove
     - r41
   * - the load-sized clock-tree leaves split CORDIC stage pairs above the
       leaf level, which cost about 10 ps of func_a setup in release 1.3
     - not changed by any setting of the tree builder that was tried (trial
       r29e). In r41 the worst path between registers is not such a pair but
       an equalizer path (*Port budgets*), and the worst CORDIC stage pair
       (``u_car.u_cordic.y_stage[0][2]`` to ``u_car.u_cordic.y_stage[1][16]``)
       has +76.9 ps in func_a_g2 at SS
     - r41, r42

The sign-off of run r41 with ``--record`` ended in SIGNOFF PASS, with 30
checks passed and four not applicable (antenna, levels, faults and record),
and wrote the record. The release-form run r42 on the same layout ended in SIGNOFF PASS with 31
checks passed, the record among them.
The kit has no antenna rules, and the sign-off's LVS traces the metal and
vias of the GDS to the cells' pins without extracting devices, since ASAP7
has no LVS deck. The same make call as r41's sign-off then ran the project's
own simulations and checks (``make -k sim-checks own-checks own-checks-bad``)
on r41's layout and release 2.5's RTL. Every one passed and each failing twin
failed: plan switch at both grades, four-state reset, equalizer comparison,
scan shift through the eight chains, twelve crossing runs, host port at both
grades, carrier cut, clock start at both grades, insertion and skew in all
six modes, SLVT (14.02% of the cells), outline (starting utilization
54.09%), contacts, feed points, spares, trunks and the power breakdown (at
grade 2 at most 40.37 mW outside the SRAMs against 43.6 mW, and a static
drop of at most 1.44% against 3%).

Capture is a timed mode with its own constraints and models, and scan_en is
timed in it. The clk_a, clk_b and clk_scan trunk runs are routed at 0.160 um
on M6 and M7, and the clock report fails when a run falls back to the
default width (*Sifaka-EVM clock report*).
