r10: hand-off views of the r07 layout
=====================================

``make handoff clock-report FLOW_DIR=<r07 build>`` on the routed database of
run r07 (RTL of commit 244499e, layout scripts of commit 0aeebce), with
parasitics extracted from its DEF. It wrote the GDS, the LEF abstract, both
netlists, the SPEF, the three modes' written constraints, six timing models
(func_a, func_b and shift at SS and FF) and the clock report. The LEF and the
models are kept in ``views/``. Everything will be built again from the
release layout.

Constraints written whole
-------------------------

Each mode's constraints were written from a session that read them on the
routed layout at SS, then read back alone in a fresh session. The read-back
gave no message that the original did not, and the same slack:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - hold WNS at SS (ps)
     - TNS
   * - func_a
     - +37.709
     - +44.366
     - 0
   * - func_b
     - +208.127
     - +44.366
     - 0
   * - shift
     - +502.381
     - +24.816
     - 0

The port budgets come out as numbers against ``-reference_pin``, the register
nearest the mean clock arrival at SS, so the written files need no helper of
their own. With the derates deleted from func_a's written file, the check
fails as it should (hold WNS +57.509 against +44.366 ps, ``make
check-handoff-sdc-bad``).

Timing models
-------------

The first models had no arc at any port timed on clk_core, the sample bus and
the markers among them. The model writer relates arcs only to clocks on ports, and every
clk_core register hangs on a clock generated at the switch's OR3. The model
constraints are therefore derived from the written ones by
``scripts/model_sdc.tcl``: clk_core is replaced by its master (clk_a, clk_b or
clk_scan), which reaches the same registers through the switch, the clock
ports lose their driving cell, and the port budgets go, since the arcs count
from the pins. Shift then still lacked the core arcs, because scan_mode held
at 1 on the scan leg's clock gate stops the rising edge in the timer. The
model session moves the scan_mode and scan_en constants onto the loads behind
the ports and leaves the clock gates' enables free, as the clock report does.
Every port now has arcs except those that the mode holds constant (clk_scan,
scan_en and scan_mode in func_a and func_b) and clk_host in shift, which
reaches no register there. In shift the two freed ports get setup and hold
arcs to the clock gates' enables; both pins are static during shift, so those
arcs do not bind.

.. list-table:: Arcs at smp_i[0] and mrk_frame, func_a SS
   :header-rows: 1

   * - model
     - smp_i[0]
     - mrk_frame
   * - written from the mode's constraints
     - none
     - none
   * - clk_core replaced by clk_a
     - setup -65.3 ps, hold 111.8 ps
     - 386.5 ps at 10 fF

``make check-handoff-model-bad`` writes func_a's SS model from the written
constraints as they stand and must fail. It reports no setup, hold or delay
arc from clk_a at smp_i[0] and mrk_frame.

Each model was then compared with the flat timing of the same port path in
its own session: clock edge at the pin at time zero, port delay zero, no
uncertainty, and the data port's own driver delay taken off the flat figure,
since the model's arcs count from the pin. A negative difference means that
the model is optimistic.

.. list-table:: Model against flat timing, model minus flat (ps)
   :header-rows: 1

   * - arc
     - func_a SS
     - func_a FF
     - func_b SS
     - func_b FF
     - shift SS
     - shift FF
   * - smp_i[0] setup
     - -19.9
     - -11.0
     - -19.9
     - -11.0
     - -18.9
     - -10.6
   * - smp_i[0] hold
     - -14.5
     - -8.6
     - -14.5
     - -8.6
     - -13.5
     - -8.2
   * - mrk_frame clock to output at 10 fF
     - -19.3
     - -11.1
     - -19.3
     - -11.1
     - -18.3
     - -10.8
   * - s_axis_tdata[0] setup
     - -18.4
     - -8.3
     - -18.4
     - -8.3
     - -19.7
     - -9.4
   * - s_axis_tdata[0] hold
     - -4.3
     - -2.6
     - -4.3
     - -2.6
     - -5.6
     - -3.8
   * - m_axis_tdata[0] clock to output at 10 fF
     - -12.5
     - -6.8
     - -12.5
     - -6.8
     - -13.9
     - -8.0

The clock-to-output arcs are the flat figure divided by 1.05 to the tenth of
a picosecond (405.8 / 1.05 = 386.5 for mrk_frame), so the model writer leaves
out the constraints' 5% derates. We checked that by writing func_a's SS model
again without the derates: its arcs came out the same, and against flat
timing without derates the differences fell to 0.0 ps on both outputs,
-3.6 / +2.8 ps (setup / hold) at smp_i[0] and -9.5 / +5.4 ps at
s_axis_tdata[0]. Those remainders come from the input slew, which the models
hold at one value, and from taking the driver off with its worse edge.

What failed or is open
----------------------

- The models carry no on-chip variation. A top that applies 5% cell derates
  derates the delay arcs of a model, but not its setup and hold arcs, which
  stay up to 19.9 ps (setup) and 14.5 ps (hold) optimistic at SS and 11.0 and
  8.6 ps at FF on the ports compared. Until the models are written with the
  derates, the chip must time the block flat (netlist and SPEF) or add that
  margin at the block's ports.
- The SRAMs have only a typical view, so every arc through an SRAM and the
  SRAM clock arrivals are estimates.
- The SRAMs are empty cells in the GDS, which the chip's GDS merge must fill.
- The LEF reads back in OpenROAD with 189 pins (VDD and VSS as POWER and
  GROUND, each twenty M7 straps) and 347 obstruction shapes. No router has
  placed the block from it yet.
- Only four ports were compared, one path each; the other ports' arcs were
  not checked against flat timing.

Run r16: views written in the router's timer
--------------------------------------------

The views were built again by ``make handoff`` from the layout of run r16
(commit b70c8f5's layout scripts and RTL). The timing sessions now run in the
router's own timer (see ``tools/README.rst``). Its model writer gives
two-dimensional tables (input slew by output load at the outputs, clock slew
by data slew at the inputs) and VDD and VSS as supply pins at the library's
voltage. The written constraints, read back alone, give the same slack as the
modes' own constraints (setup WNS +13.457, +166.023 and +607.116 ps in func_a,
func_b and shift, hold WNS +40.887 ps at SS, no TNS).

Each output now has two clock-to-output arcs from its clock. The first
(``sdf_cond`` set) follows the shortest path and the second the longest, which
is the one that a setup check at the chip's receiver uses. The comparison in
``build/handoff/lib/*.compare`` first read only the first arc, so the 14.8 to
42.7 ps that it listed at the outputs set the early arc against the flat late
path; it now takes the larger of the two (commit after 1dd037b), which gives
-20.1 ps on mrk_frame and -13.3 ps on m_axis_tdata[0] in func_a at SS. We
read both arcs from the models at the same conditions (clock edge without
slew, 10 fF). The difference, model minus flat, on the four ports:

.. list-table:: Model against flat timing, run r16, model minus flat (ps)
   :header-rows: 1

   * - arc
     - func_a SS
     - func_a FF
     - func_b SS
     - func_b FF
     - shift SS
     - shift FF
   * - smp_i[0] setup
     - +3.7
     - +0.1
     - +3.7
     - +0.1
     - +3.7
     - +0.1
   * - smp_i[0] hold
     - -3.4
     - -0.9
     - -3.4
     - -0.9
     - -3.4
     - -0.9
   * - s_axis_tdata[0] setup
     - +3.0
     - +0.1
     - +3.0
     - +0.1
     - +3.0
     - +0.1
   * - s_axis_tdata[0] hold
     - -3.4
     - -0.9
     - -3.4
     - -0.9
     - -3.4
     - -0.9
   * - mrk_frame, late arc at 10 fF
     - -20.1
     - -12.1
     - -20.2
     - -12.2
     - -20.4
     - -12.5
   * - mrk_frame, early arc at 10 fF
     - -42.7
     - -23.5
     - -42.4
     - -23.4
     - -42.2
     - -24.2
   * - m_axis_tdata[0], late arc at 10 fF
     - -13.2
     - -7.2
     - -13.2
     - -7.2
     - -15.8
     - -9.3
   * - m_axis_tdata[0], early arc at 10 fF
     - -30.6
     - -14.8
     - -30.6
     - -14.8
     - -35.5
     - -18.9

The input checks agree with flat timing to within 3.7 ps. Setup is up to
3.7 ps pessimistic and hold up to 3.4 ps optimistic, both at SS. The late
clock-to-output arcs are optimistic by 7.2 to 20.4 ps, which is exactly the
5% late derate of the constraints (flat divided by the late arc gives 1.050 in
all twelve cases). The model writer takes no derate, and its delay arcs leave
the derate out. We wrote func_a's SS model again with every
``set_timing_derate`` deleted: the output arcs came out unchanged (403.1 ps at
mrk_frame, 266.6 ps at m_axis_tdata[0]), and flat timing without derates gave
403.0 and 266.5 ps. The setup and hold arcs at the inputs did move (smp_i[0]
setup from -41.6 to -60.1 ps, flat from -45.4 to -63.4 ps), so the input
checks carry the derate and only the delay arcs lack it.

The chip must therefore either time the block flat, from
``sifaka_evm.v``, ``sifaka_evm.spef`` and the mode's constraints, or add 5% of
each clock-to-output arc as margin at the block's outputs (20.4 ps at SS and
12.5 ps at FF on the ports compared). At the inputs, 3.4 ps of hold margin
covers the models' error.

Still open from this run:

- The early output arc has not been compared with the flat shortest path.
- Only four ports were compared, one path each.
- The SRAMs still have a typical view only, and they are still empty cells in
  the GDS.

Layout of run r18: models with the derates, every port compared
---------------------------------------------------------------

``make handoff FLOW_DIR=build/flow`` on the routed database of run r18
(commit 6034588), with the comparison of the integration notes
(*Sifaka-EVM integration notes*, *Timing models*) in place of the four-port
one above. It now times every port, both output arcs, the clock arcs and
the resets, at three clock slews, three input slews and three loads, against
flat timing under the mode's written constraints.

On the models as the writer gives them it found 161 to 165 misses per model,
for example on func_a at SS:

.. code-block:: text

   MISS: func_a ss, as written: scan_out[0] rising_edge_late from clk_a is 28.7 ps optimistic (rise, clock slew 250, 70: model 576.8, flat 605.5 ps)
   MISS: func_a ss, as written: rst_core_n setup from clk_host is 1116.8 ps optimistic (rise, clock slew 250, 60: model -27.6, flat 1089.1 ps)
   func_a ss, as written: 531 arcs compared, 0 missing, 165 misses

The checks at the inputs agreed within 0.2 ps, closer than the 3.7 ps of run
r16, whose comparison took an estimated driver delay off the flat figures.
The late and early clock-to-output arcs and the clock tree arcs were 5%
short, which at 250 ps clock slew and 70 fF reaches 28.7 ps. The recovery
arcs of the resets were far off, because the writer times them against the
capturing clock's period and latency and ignores the resets'
``set_max_delay`` budgets. The pulse widths were up to 16.6 ps pessimistic,
since the writer gives no reconvergence credit.

The fix keeps the writer's arcs, table points, capacitances and output slews
and fills every delay and check table with flat timing, with the derates, at
its own index points (scripts/model_liberty.py and scripts/model_flat.tcl).
The model constraints also lost the driving cells of the data inputs, which
no arc needs. Least margin per interface, over the three modes (ps, negative
is optimistic):

.. list-table::
   :header-rows: 1

   * - interface
     - as written, SS
     - as written, FF
     - filled from flat timing, SS
     - filled, FF
   * - clocks
     - -15.8
     - -11.3
     - -0.1
     - -0.1
   * - sample bus
     - -0.1
     - -0.2
     - -0.1
     - -0.1
   * - markers
     - -26.6
     - -15.2
     - -0.7
     - -0.4
   * - ingress
     - -26.4
     - -13.5
     - -0.6
     - -0.3
   * - egress
     - -25.6
     - -13.3
     - -1.1
     - -0.6
   * - scan
     - -28.7
     - -16.8
     - -0.9
     - -0.5
   * - resets
     - -1,116.8
     - -1,070.1
     - -0.1
     - 0.0

All six models now pass with no miss, and the largest differences that are
left are output slews (1.1 ps), which carry no derate. The whole ``make
handoff`` from an empty build/handoff took 5.0 minutes at 4 threads, one
session at a time.

``make check-handoff-model-derate-bad`` fails on the writer's func_a SS model
as it should. ``make check-handoff-model-bad`` fails as well, but no longer
for lack of arcs: the router's model writer relates the clk_core registers
to clk_a even with clk_core left generated, and only its least period of
clk_a (400.3 against 977.6 ps) shows the fault now.

Not done: the models in ``views/`` are still those of release 1.1, written
without the derates, until they are copied from a fresh ``make handoff``,
and until then the sign-off command's comparison of the kept views with a
fresh build fails.
No chip-level timing has used the new models, apart from a check that
OpenSTA reads them and times mrk_frame at 415.7 ps (flat 415.6 ps, func_a
SS, 10 fF).
