Sifaka-EVM integration notes
============================

``sifaka_evm`` is a DVB-S2X beam-hopping EVM analyzer for one receive channel.
It is one flat ASAP7 block of 88,025 placed cells (run r25), 1,425 of them
spare cells, and seven SRAMs, built for 1.0 GHz at SS (0.63 V, 100 C) with
hold at FF, in three modes on one layout: func_a (clk_core from clk_a),
func_b (clk_core from clk_b) and shift. What the block does at its ports is
specified in the interface document (*Sifaka-EVM interface*) and everything
behind them in the specification (*Sifaka-EVM specification*).

This is release 1.4. It adds two fields to the dwell-log record: bit 35,
carrier locked at the dwell's end, and bit 34, carrier lock lost in the
dwell (interface document, *Dwell log*). Bits 33:32 stay 0, and no port,
register address or packet format changes. The change is made in metal only
on release 1.3's base layers: the cells, their places and the fill, the
pins, the outline and the ports are release 1.3's, and 12 of the spare cells
take the new logic (*Spare cells* below). The masks M1 to M7 and V1 to V6
change; M1 changes by 72 nm2 only, at the M1 enclosures of new V1 cuts on
cell pins. The LEF in ``views/`` is byte for byte release 1.3's, and the six
timing models move by at most 0.04 ps, so the chip's floorplan, routes and
timing budgets of release 1.3 stand. Figures marked r27 come from the
changed layout (run r27), its hand-off views and clock report, and its whole
sign-off run with ``--record``. The release run r28 (commit 20bff90, a clean checkout) rebuilt release
1.3's layout, checked it against that release's routed DEF, made the same
change byte for byte and passed the sign-off in its release form with every
own check. See *Open items* for
what is not checked.

The figures of release 1.3 (run r25) that the change leaves as they were
keep their run name below.

Release 1.3 moves the outline and every pin again. The die goes from
214.272 x 179.280 um to 213.300 x 178.470 um, so the east edge lies 0.972 um
further west and the north edge 0.810 um further south. The pins are placed
again along their edges, and most moved much further than the edges did.
Along the edges the pins moved as follows (release 1.3 less release 1.2,
positions as in the pin table below, so a negative shift is towards the
die's lower left corner):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - shift along the edge (um)
     - largest
   * - west
     - 27
     - -69.216 to +0.384
     - smp_i[10], 69.216 um south
   * - east
     - 135
     - -11.904 to +11.424
     - m_axis_tdata[36], 11.904 um south
   * - north
     - 3
     - -2.400 to +1.536
     - mrk_trigger, 2.400 um west
   * - south
     - 22
     - -203.328 to +24.480
     - scan_in[4], 203.328 um west

The sample bus now enters about 64 um further south than in release 1.2, and
all eight scan inputs sit together at the south-west corner, where six of
them were at the south-east corner before. Only scan_in[0] and scan_in[1]
kept their places, and the bits of each bus changed their order along the
edge. The chip's floorplan and its routing to the block must therefore be
redone with the LEF of release 1.3.

Outline and pins
----------------

The die is 213.300 x 178.470 um, the size in the LEF, with the core
(208.980 x 174.150 um) 2.16 um inside it on every side. Signals are routed on
M2 to M7 (run r25 has no signal wire on M1), and nothing of the block lies
above M7. Every signal pin sits on the die edge, 0.084 x 0.024 um on M4 on
the west and east edges and 0.024 x 0.084 um on M5 on the north and south
edges. Positions are pin centres along the edge from the die's lower left
corner (run r25). Within a bus the bits are not in order, and the LEF gives
each pin:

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
     - 1.000 ns
     - asynchronous to clk_b and clk_host
   * - clk_b
     - port, west
     - 1.250 ns
     - asynchronous to clk_a and clk_host
   * - clk_core
     - generated at the clock switch output (``u_clock_switch.u_or/Y``)
     - 1.000 or 1.250 ns, 10.0 ns in shift
     - clk_a in func_a, clk_b in func_b, clk_scan in shift
   * - clk_host
     - port, east, through a test multiplexer
     - 2.000 ns
     - asynchronous to both plan clocks
   * - clk_scan
     - port, south
     - 10.0 ns
     - shift only, and it then also clocks the clk_host registers

clk_core clocks every analyzer register, all seven SRAMs, the sample bus, the
markers and scan chains 0 to 6. Outside shift, clk_scan, scan_mode and
scan_en must be held low.

The port budgets below count from the mean clock arrival at the block's port
registers, so that is the latency that the front end and the host DMA blocks
must be balanced against. The clock report's timing sessions give the mean
over each domain's registers, counted from the edge at the BUFx4 driver that
the constraints place ahead of the pin. The sign-off timing gives the mean
over each clock's port registers alone, and it puts the same means 4 to 9%
earlier. It extracts its own parasitics, and we have not traced the
difference further, so the chip should allow for both figures (ps, run r25):

.. list-table::
   :header-rows: 1

   * - clock at the registers
     - SS, clock report
     - FF, clock report
     - SS, sign-off
     - FF, sign-off
   * - clk_core, func_a
     - 288.3
     - 178.5
     - 263.3
     - 163.9
   * - clk_core, func_b
     - 292.3
     - 181.3
     - 266.0
     - 165.5
   * - clk_core, shift (from clk_scan)
     - 288.2
     - 179.4
     - 269.4
     - 171.7
   * - clk_host
     - 187.8
     - 108.0
     - 172.3
     - 98.8
   * - clk_scan to the clk_host registers, shift
     - not reported
     - not reported
     - 222.7
     - 138.4

Over the whole tree, clk_core reaches its registers and SRAMs at 264.1 to
303.3 ps in func_a and 268.0 to 307.3 ps in func_b at SS, and at 158.9 to
194.0 ps (func_a) and 161.7 to 196.9 ps (func_b) at FF (run r25, clock report,
counted from the driver's edge). The limit is 350 ps. At SS the latest
register is 17.7 ps later in func_a and 23.3 ps later in func_b than in
release 1.2, mostly because 7,658 registers now have six cells above them
rather than five (*Sifaka-EVM clock report*). The sign-off puts the skew over
the port registers at 7.0 ps (run r25).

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
carries a pulse shorter than 0.5 ns. The sample bus follows clk_core, so the
digitizer sends samples on the new plan's clock from then on. The analyzer
relocked after 2,863 symbols going to plan B and 2,022 going back to A,
against a limit of 4,000 (testbench in the sign-off of run r25). Over the 30
switches of the plan-switch simulation on the RTL of release 1.3 (commit
346ee91) it relocked within 2,504 symbols, and no clk_core pulse was shorter
than 0.500 ns.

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
time, and at power-up all three are asserted together. The lengths are counted
with the clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
   * - rst_clock_n
     - the clock switch and the plan select (back to plan A), and the
       analyzer as rst_core_n does
     - 10 ns (8 cycles of clk_b)
   * - rst_core_n
     - the analyzer, its configuration, beam table and hop schedule
     - 16 ns (8 cycles of clk_host)
   * - rst_host_n
     - the host side of the host link, but not the plan select
     - 16 ns (8 cycles of clk_host)

After rst_clock_n, leg A starts once clk_a runs. A plan written before leg A
is seen waits as pending, or is applied after 16 clk_host cycles if clk_a is
absent, so plan B can be selected on a board that never runs clk_a.
s_axis_tready is low while the host side is in reset, and a command for the
core is answered CORE_DOWN while the core is in reset or has no clock. After
the core reset the analyzer clears both statistics banks (256 cycles) before it
adds any symbol.

Port budgets
------------

The block was signed off with every input driven by BUFx4_ASAP7_75t_R, clocks
included, and every port loaded with 10 fF. Input and output delays count from
the mean clock arrival at the port registers (see *Clocks*). Every data port
has a register at the boundary. A chip that drives an input more weakly or
loads an output with more than 10 fF must time those ports again with its own
drivers and loads.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay, max
     - output delay, max
     - min
   * - sample bus (smp_*)
     - clk_core
     - 45%: 450 ps (func_a), 562.5 ps (func_b)
     -
     - 0
   * - markers (mrk_*)
     - clk_core
     -
     - 50%: 500 ps (func_a), 625 ps (func_b)
     - 0
   * - host link (s_axis_*, m_axis_*)
     - clk_host
     - 50%: 1.0 ns
     - 50%: 1.0 ns
     - 0
   * - scan_in[6:0], scan_out[6:0], outside shift
     - clk_core
     - 50%
     - 50%
     - 0
   * - scan_in[7], scan_out[7], outside shift
     - clk_host
     - 50%
     - 50%
     - 0
   * - resets
     - clock of the side they reset
     - 50%
     -
     - 0
   * - every port in shift
     - clk_scan
     - 50%: 5.0 ns
     - 50%: 5.0 ns
     - 0

So the chip must deliver each input within its share of the period after that
clock arrival and never before it, and it may use the stated share for each
output's wire and the receiver's setup. The worst slack at each interface
over all three modes (run r25, sign-off timing):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, FF
   * - sample bus
     - +285.1 ps
     - +35.5 ps
   * - markers
     - +257.2 ps
     - +60.8 ps
   * - host ingress (and m_axis_tready)
     - +446.1 ps
     - +16.9 ps (shift), +23.2 ps (func_a, func_b)
   * - host egress (and s_axis_tready)
     - +580.5 ps
     - +54.1 ps
   * - scan_in, scan_out
     - +223.6 ps
     - +33.7 ps
   * - resets (recovery)
     - +63.6 ps
     -

Hold at the ports
-----------------

The input hold figures above are counted with a minimum input delay of 0, so
the block gives the chip no more than 16.9 ps beyond the rule that an input
must not change before the clock reaches the port registers (s_axis_tdata[23]
in shift, run r25). We suggest that the chip treat that rule as its own hold
constraint and keep a hold margin of its own at the top. Outputs change no
earlier than 54.1 ps after the mean clock arrival at the port registers at FF
(m_axis_tdata[56], run r25), and the receiver's hold and clock lateness must
fit in that. The worst hold slack of the whole block, 8.7 ps at FF in every
mode, lies on a scan link inside the block, not at a port.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide, running over the
whole core height (y = 2.151 to 176.319 um): 19 for VDD at x = 6.704 +
10.8 k um (k = 0 to 18) and 20 for VSS at x = 4.160 + 10.8 k um (k = 0 to
19), centre lines. The narrower core leaves no room for a twentieth VDD strap
at x = 211.904 um, where release 1.2 had one. The chip's M8 grid lands on
them.

The drop analysis assumed horizontal M8 straps of the chip alternating VDD and
VSS every 20 um, VDD at y = 10 + 40 k um and VSS at y = 30 + 40 k um in block
coordinates, with a feed point at every crossing of a strap with an M7 strap
of its own rail (95 for VDD, 80 for VSS). The specification's *Power grid*
shows why the drop depends on that placement. A shift of the M8 grid by other
than a multiple of 40 um needs the analysis run again.

.. list-table::
   :header-rows: 1

   * - figure (run r25, static, 0.7 V, 78.2 mW on the workload)
     - VDD
     - VSS
   * - worst drop
     - 8.2 mV (1.16%), inside capture bank 1, at (43.22, 23.33) um
     - 9.0 mV (1.29%), inside capture bank 1, at (43.22, 22.94) um
   * - worst drop at a standard cell
     - 5.6 mV, at a clock leaf buffer near the west edge, at
       (25.70, 150.93) um
     - 8.0 mV, at the bottom edge, at (93.10, 4.32) um
   * - limit for the whole path from the chip's supply
     - 3%
     - 3%
   * - left for the chip down to the feed points
     - 1.84%
     - 1.71% (12.0 mV)

The four capture banks on the south edge now set the worst drop of both
rails, at the centre of each bank, and that figure rests on the estimated
SRAM power (see *SRAMs*). Release 1.2 peaked at 10.1 mV on VDD beside
statistics bank 1 and at 10.5 mV on VSS at the bottom edge (run r22). The
drop was computed at the typical supply of 0.7 V. Against the slow corner's
0.63 V the same 9.0 mV is 1.43%.

Scan
----

Shift runs with scan_mode and scan_en at 1 and clk_scan at 100 MHz. The
synchronized resets are then held inactive and the plan clocks may run, since
their switch legs are held off. Eight chains run from scan_in[i] to
scan_out[i]. The scan flop (SDFHx1) has only QN, so a chain inverts its data
once per flop and per inverter, and the parity below tells whether scan_out
shows the loaded bit or its complement. The flops and inversions were
counted by following each chain from scan_in to scan_out through the routed
layout of run r25 (the placed layout has fewer inversions, with the same
parity). The scan-shift simulation passed through all eight chains on the
placed layout of run r25, and its failing twin, with one scan input stuck,
failed on that chain. The spare flops are in no chain.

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
     - 2,419
     - 2,551 (odd)
   * - 1
     - clk_core
     - analyzer
     - 2,420
     - 2,596 (even)
   * - 2
     - clk_core
     - analyzer
     - 2,420
     - 2,458 (even)
   * - 3
     - clk_core
     - analyzer
     - 2,420
     - 2,488 (even)
   * - 4
     - clk_core
     - analyzer
     - 2,420
     - 2,476 (even)
   * - 5
     - clk_core
     - analyzer
     - 2,420
     - 2,440 (even)
   * - 6
     - clk_core
     - analyzer
     - 2,420
     - 2,422 (even)
   * - 7
     - clk_scan through the clk_host multiplexer
     - host side
     - 1,454
     - 1,460 (even)

A full load takes 2,420 shifts, 24.2 us at 100 MHz. The clock switch
registers and the reset synchronizers are not scanned. In shift the tester has
half the period each way at the scan ports, with at least 4.3 ns of setup
slack left and a worst hold slack of 33.7 ps at FF (scan_in[3], run r25).
Inside the block the worst shift hold slack is 8.7 ps at FF, on a scan link
(``u_car.constants[3][27]`` to ``u_car.constants[4][27]``).

Spare cells
-----------

The block carries 1,425 spare cells for metal-only fixes, in 95 clusters
spread over the core (gates, inverters, AO22 cells used as multiplexers, flops
and tie cells, 173.1 um2 in all). Release 1.4 uses 12 of them for the carrier
lock bits: two flops on the record registers' clock leaf, which join no scan
chain, and ten gates and inverters. The other 1,413 drive nothing. Their
inputs are tied low, their outputs are open and their flops get no clock, so
they add no port, path or scan flop, and the chip sees them only in the
netlist and the cell count. The spare-cell check on the routed layout of run r25 finds every
cluster complete (190 each of the NAND2, NOR2, inverter and flop cells, 95 of
each other kind), every spare fixed, and all 190 spare flop clocks tied low.
The spares are 1.24% of the 13,999.6 um2 of logic cells. A later fix of the
block can then keep its outline, pins and base layers and change wires and
vias only (*Sifaka-EVM specification*, *Spare cells*).

SRAMs
-----

The seven SRAMs (fakeram_256x64 and fakeram_256x128 of the ASAP7 platform)
have a typical-only Liberty view, used at every corner with twice the derate
of the cells (10%). Every path into or out of an SRAM is therefore an
estimate, and so is the SRAMs' share of the power: 40.7 mW of the 78.2 mW
on the workload, which is the specification's 3 mW for each SRAM plus the
views' own 2.8 mW each (run r25). The logic and the clock tree take the other
37.5 mW, where release 1.2 took 49.1 mW (run r22), because the clock gates
stop the clock of registers that hold their value. The drop above carries
the SRAM estimate. The SRAMs are empty
cells in the GDS. The chip must put real memories in their place and run
timing, power and the drop again with their views.

Hand-off
--------

The block hands over its GDS, LEF, Liberty timing models and SDC for each of
the three modes, the netlist, the SPEF and the clock report. ``make handoff``
builds the views into ``build/handoff/``, and ``make clock-report`` writes the
clock report (insertion delay, skew and SRAM clock lead per mode, from the
routed database).

Timing models
~~~~~~~~~~~~~

There is one model for each mode at SS and at FF, each written in a timing
session of its own on the routed netlist and its SPEF, because a session with
both corners loaded gives the fast view slow delays. The model constraints
are the mode's written SDC without the port budgets and without any
``set_driving_cell``. The arcs count from the pins, and a driver on a clock
pin would otherwise add its delay to every arc. clk_core is replaced there by
the clock that feeds it in the mode (clk_a, clk_b or clk_scan), so that every
arc is related to a clock pin.

The model writer gives the arcs, the index points of their tables, the pin
capacitances and the output slews. Its setup, hold, pulse-width and period
figures carry the 5% derates, but its clock-to-output and clock tree delays
leave them out (they were 1/1.05 and 1/0.95 of flat timing, to 0.2%). Its
reset recovery arcs ignore the resets' own budgets in the constraints, which
are ``set_max_delay`` from the reset pins without clock latency (one core
period from rst_clock_n and rst_core_n, 2.0 ns from rst_host_n, 10 ns in
shift). We therefore time the block flat again, in a session of its own with
the same constraints and derates, with every clock pin, input and output set
in turn to the slews and loads of its tables' index points. The results
replace the writer's values, in these conventions:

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
point. The largest difference per interface over the six models, on the
layout of run r25 (commit 346ee91), model minus flat:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - delays and checks
     - output slews
   * - clocks (clk_*)
     - 4
     - -0.2 ps, latest clock arrival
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
     - -0.5 ps, late clock-to-output of s_axis_tready
     - -0.9 ps
   * - egress (m_axis_*)
     - 67
     - -0.3 ps, late clock-to-output
     - -1.3 ps
   * - scan (scan_*)
     - 18
     - -0.4 ps, late clock-to-output
     - -1.2 ps
   * - resets (rst_*)
     - 3
     - -0.1 ps, recovery
     -

Every model compares 531 arcs with none missing and no arc beyond 5 ps
(run r25).

The writer's own models fail the same comparison. On func_a at SS (run r25)
its late clock-to-output arcs are up to 29.2 ps optimistic (s_axis_tready),
its latest clock arrival 16.0 ps (clk_a), and the recovery arc of rst_core_n
against clk_host 1,144.8 ps, where the writer counted the 2.0 ns clk_host
period instead of the 1.0 ns budget. ``make check-handoff-model-derate-bad``
runs that case and must fail.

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
     - r27
   * - scan capture
     - only shift is a timed mode, and capture with scan_en low is not
       constrained
     - r27
   * - simulation of the routed netlist with delays
     - not run; the sign-off command's gate simulation runs without delays
     - r27
   * - the two spare flops of the carrier lock bits
     - in no scan chain, so they and the ten new gates are not tested by scan
     - r27
   * - a fall of pilot lock in a dwell record's own cycle
     - reachable only with CTRL.run = 0 at a cycle that the register
       crossing decides; proved by equivalence, not run in the bench
     - r27

The sign-off of run r27 ran every check that applies to the block, the
frozen check against release 1.3's layout among them, and none failed.

The trunk item of release 1.2 is closed. The clk_a, clk_b and clk_scan runs
are now routed at 0.160 um on M6 and M7, and the clock report fails when a
run falls back to the default width (*Sifaka-EVM clock report*). The three
failures of run r08 are closed. The DRC marker of rule V0.M1.AUX.3 went when
the router stopped putting signal wires on M1 (run r11), and the r25
sign-off judges no marker (on 80 of the die's 396 windows). The clock-tree
stage has buffered clk_scan at its pin since run r12, and the
electrical check passes in r25. The starting utilization is 53.83% of the
core in this release (53.5% in release 1.2, 54.6% in release 1.1 and 55.8%
in release 1.0), because the outline is derived again from the netlist for
54% (*Sifaka-EVM specification*, *Floorplan*). The r25 sign-off was run with
``--record``.
