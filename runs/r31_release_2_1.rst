r31 and r32: speed grade 2, release 2.1
=======================================

Release 2.1 adds speed grade 2 to release 2.0's layout: the same netlist and
layout sorted for a faster digitizer, with plan A at 0.900 ns and plan B at
1.125 ns. One routed database is timed in six modes, func_a, func_b, shift
and capture of the base grade and func_a_g2 and func_b_g2 of grade 2. The
outline, core, pins, pin order and ports stay release 2.0's. Trial r31a
decided the flow; r31 is the layout of record, built from a clean checkout
with an empty build folder, with its whole sign-off run with ``--record``;
and r32 is the release run on it.

Where grade 2 stood
-------------------

Release 2.0's routed layout (run r29) timed in func_a_g2 with the flow's
extraction had a worst slack of -42.0 ps and a total of -6.2 ns over 325
bits in 112 registers: the equalizer taps' multipliers, the SOF correlator,
the CORDIC, the carrier unit's products and the reducer's divider. The
path report by register (``report_failing_paths`` of the router) gave the
same picture on each of them:

.. list-table::
   :header-rows: 1

   * - ps, mean over the 112 registers
     - r29 at grade 2
   * - logic
     - 690.0
   * - launch (clock to QN of the start flop)
     - 99.9
   * - wire
     - 37.3
   * - skew (capture against launch)
     - -13.7

The worst, u_car.miss_i_low[20] from u_car.miss_i[3], spent 681.2 ps in 21
gates, 127.6 ps in the launch and lost 30.8 ps to skew. The logic is the
full-adder chains that synthesis had mapped for a 1.000 ns clock (r29's
worst func_a path, u_acq.u_differential.d_i[0] to
u_acq.u_sof_correlator.group_i[4][14], runs through 11 FAx1 and 3 MAJx2 cells
in LVT), and every start flop was an SDFHx1 in RVT, which repair could not
touch, because the layout stages barred every SDF cell. The CORDIC stage
pairs lost up to 33.6 ps to skew (x_stage[0] and y_stage[0]), the open item
of run record r27.

rst_clock_n's bound to the switch's plan-select flops read -0.9 ps at
grade 2 on the same layout (arrival 323.5 ps of reference latency, 450 ps of
budget and 142.1 ps of path against 900 + 14.7 ps). At global route in r29h
the flow had timed it at +11.3 ps where sign-off read +54.4 ps. Its input
delay counts from the register nearest the mean clock arrival, which the
constraints pick when they are read, and the route stage read them on the
clock tree database before any parasitics were estimated. The register
picked there arrived at 352.3 ps once the global routes were estimated,
44 ps past that stage's mean of 308.6 ps.

What changed
------------

1. Synthesis and the flow's placement constraints take grade 2's func_a
   (0.900 ns). Synthesis maps 79,758 cells and 18,022.3 um2 against 78,470
   and 17,835.4 um2 (+1.0% area); its own estimate of the worst slack goes
   from -260.4 to -153.2 ps. The scan netlist with the spares fills 54.00%
   of the kept core (53.48% in r29), inside the outline check's point.
2. Every stage from the clock tree on times and repairs all six modes at SS
   and FF.
3. The positive-edge scan flops may change size and threshold voltage in
   repair once they are placed and stitched, so a late path can start on a
   fast flop. The falling-edge SDFL cells stay barred.
4. Each stage reads its constraints again once its parasitics are estimated
   or extracted, so that the port budgets and rst_clock_n's bound count from
   the register nearest the mean arrival on those parasitics, as sign-off's
   do. On r29's global-route database this moved the rst_clock_n bound from
   +10.7 to +25.9 ps in func_a. The rest of the difference to sign-off is
   the clock latency itself, which the global-route estimate puts about
   25 ps later than extraction (mean 308.6 against 284.1 ps in r29), and
   which a path from an input to an asynchronous bound pays on one side
   only.
5. The ECO stage's setup aim is given by mode, each the specification's
   figure plus 6 ps for the gap to sign-off's extraction: func_a 55 ps, every
   other mode 6 ps. The aim is read into the constraints as setup
   uncertainty and off every crossing and reset bound (review item G1).

Trial r31a
----------

r31a is ``make final`` with the changes above, four threads, one run at a
time: with twelve scenes the clock tree and global route stages peak at 36
and 37.5 GB, and a first start beside a second timing session was killed for
memory. Flow figures, worst setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - func_a_g2
     - func_a
     - func_b_g2
     - hold FF
   * - placed (ideal clocks)
     - +5.6 ps
     - +102.6 ps (r29: -11.5)
     - +192.4 ps
     - +32.8 ps at SS
   * - clock tree
     - +4.6 ps
     - +55.9 ps (r29: +7.3)
     - +118.4 ps
     - +5.4 ps
   * - global route
     - +17.9 ps
     - +67.9 ps (r29: +11.3)
     - +132.4 ps
     - +6.4 ps
   * - routed
     - +40.1 ps
     - +101.2 ps (r29: +40.5)
     - +164.3 ps
     - +5.6 ps
   * - ECO
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Grade 2 was met at every stage from placement on, so the flow was judged at
placement and global route as planned and routed without a further change.
The other levers were therefore not used: the macros, pins and unit
placement are release 2.0's floorplan, the clock tree's settings are
unchanged, and the RTL is release 2.0's, so no path needed an RTL change.
The ECO stage found every scene at its aim and left the database unchanged.
The clock tree stage's repair moved 1,489 of the 18,218 scan flops off
SDFHx1 in RVT. The clock tree and placement checkpoints of r31 are byte for
byte r31a's.

On r31a's routed layout in func_a_g2, the registers within 60 ps of the
clock are the SOF correlator (12), the CORDIC (12), the equalizer taps (29),
the differential correlator (8) and a few of the carrier unit's. The worst,
u_car.scaled_i at +40.1 ps, spends 662.1 ps in logic and 99.7 ps in the
launch. The CORDIC stage pairs now lose 5.5 to 15.5 ps to skew (x_stage[2]
15.5 ps, y_stage[1] 13.9 ps, x_stage[0] 8.1 ps), where r29 lost up to
33.6 ps, and their worst endpoint lies 4.2 ps from the block's.

r31a ran its stages up to global route before two changes that read the
same numbers were made: the constraints' ``setup_aim`` (0 unless the ECO
sets it) and the flow's clearing of the constraint files' shared variables
between modes. r31's build from a clean checkout made every checkpoint from
placement on byte for byte r31a's, the routed and final DEF included.

The layout of record, r31
-------------------------

r31 is ``make final base`` in a clean clone of commit c6d1d43 with an
empty build folder, standing beside the locked limits, four threads: 58
minutes, release 1.3's layout rebuilt from commit 89da1a2 and matched to
run r26's SHA-256. The views of commit a46bb6b (from r31a's hand-off) were
then pulled into the clone, which changed no input of the layout, and the
whole sign-off ran with ``--record`` (``signoff run
signoff/sifaka_evm.toml -j 4 -D flow=build/flow -D base=build/base/flow
--record``). A first ``make signoff SIGNOFF_ARGS="--release --record"``
stopped at once, since the command refuses to write the record in a release
run (``SIGNOFF ERROR: CI and releases compare figures with the record``);
make then re-ran the ECO stage, which found the database unchanged again
(its copies of the routed files kept their old dates, fixed in commit
3789a06), and its own checks were stopped by hand before the record run.

The record run ended::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 238 s
    PASS  slack        138 of 138 items passed, 2082 s
    PASS  drc          3 of 3 items passed, 4163 s
    PASS  mutants      2 of 2 items passed, 4421 s
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

The flow figures of r31 are r31a's above. The spare stage laid the 95
clusters of 15 cells again, and the scan stitch put all 18,218 flops on the
eight chains. The scan netlist with the placed spares fills 54.00% of the
core (``make check-outline``). The ECO stage found every scene at its aim.

Sign-off against release 2.0
----------------------------

Sign-off figures of r31 against r29 (release 2.0's layout of record), setup
and hold slack in ps for every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_a
     - +54.1 / +97.5
     - +168.0 / +197.2
     - +226.5 / +250.4
     - +41.4 / +17.9
     - +24.6 / +11.0
     - +12.1 / +5.3
   * - func_b
     - +178.9 / +223.2
     - +292.5 / +322.9
     - +350.8 / +376.2
     - +41.4 / +17.9
     - +24.6 / +11.0
     - +12.1 / +5.3
   * - func_a_g2
     - not timed / +46.5
     - not timed / +147.2
     - not timed / +200.4
     - not timed / +17.9
     - not timed / +11.0
     - not timed / +5.3
   * - func_b_g2
     - not timed / +160.7
     - not timed / +260.4
     - not timed / +313.7
     - not timed / +17.9
     - not timed / +11.0
     - not timed / +5.3
   * - shift
     - +504.6 / +506.0
     - +672.0 / +671.1
     - +763.7 / +762.5
     - +41.4 / +17.9
     - +24.6 / +11.0
     - +12.1 / +5.3
   * - capture
     - +504.6 / +506.0
     - +672.0 / +671.1
     - +763.7 / +762.5
     - +41.4 / +17.9
     - +24.6 / +11.0
     - +12.1 / +5.3

Every slack cell reads r29 / r31. The rest of the figures, r29 against
r31:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r29)
     - release 2.1 (r31)
   * - synthesized cells (sign-off count), cell area placed
     - 78,463; 13,841.5 um2
     - 79,751; 14,059.5 um2
   * - placed cells with the 1,425 spares
     - 87,184
     - 89,534
   * - cells and area by unit (``make unit-cells``): acq / eq / car / stat /
       host
     - 10,421 / 19,158 / 17,489 / 10,006 / 19,508 cells; 1,624.1 / 2,822.7
       / 2,515.7 / 4,225.9 / 6,432.6 um2
     - 10,814 / 20,108 / 18,088 / 10,230 / 18,398 cells; 1,652.4 / 2,892.0
       / 2,564.8 / 4,248.2 / 6,422.9 um2
   * - SLVT share of cells (``make check-cell-mix``)
     - 9.98%
     - 7.99%
   * - SLVT scan flops by unit: acq / eq / car / stat / host
     - none (every scan flop SDFHx1 in RVT)
     - 69 / 240 / 193 / 22 / 21 of 545 (the most in u_car.u_cordic's x and
       y stages, 62, and the carrier unit's constants, 30)
   * - clk_core insertion from the pin, func_a / func_b / shift at SS (clock
       report; grade 2's modes equal func_a and func_b)
     - 282.4 / 282.9 / 278.8 ps
     - 271.6 / 270.7 / 264.7 ps
   * - clk_core skew with the SRAMs, SS / FF; clk_host, SS
     - 47.9 / 32.0 ps; 8.8 ps
     - 42.2 / 29.2 ps; 5.7 ps
   * - power outside the SRAMs, base grade / grade 2 (estimate)
     - 36.21 mW / not estimated
     - 36.71 mW / at most 40.77 mW
   * - registers / combinational / clock tree, base grade
     - 16.97 / 12.65 / 6.59 mW
     - 17.40 / 12.60 / 6.70 mW
   * - acq / eq / car / stat / host
     - 7.15 / 13.34 / 6.99 / 1.40 / 0.73 mW
     - 7.24 / 13.57 / 7.06 / 1.40 / 0.72 mW
   * - static drop, VDD / VSS (base grade); bound at grade 2
     - 1.17 / 1.28%
     - 1.16 / 1.28%; at most 1.43%
   * - wire length, vias
     - 504,599 um, 837,710 vias
     - 518,540 um, 864,045 vias
   * - mutants, coverage
     - 28 of 30, 20 of 20; 98.6 / 98.1%
     - 28 of 30, 20 of 20 (survivors 7 and 10, as before); 98.6 / 98.1%

The cells by unit are synthesized with the units kept as modules, so they
carry the same synthesis noise as before; the grade-2 synthesis is 1.0%
larger in area over the block (equalizer +2.5%, acquisition +1.7%,
carrier +2.0%). The power by unit grew where the synthesis did, and the
registers by 0.44 mW, since 1,511 scan flops now take LVT or SLVT
(966 LVT, 545 SLVT). Leakage outside the SRAMs is 0.12 mW at the typical
corner, the power check's.

Worst paths of every mode
-------------------------

From the sign-off timing of r31 (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
   * - func_a
     - +97.5 ps, rst_clock_n to u_clock_switch.enable_b_q (its bound)
     - +5.3 ps, u_eq.g_tap[1].u_tap.x_q[0] (SDFHx4 in SLVT) to the scan
       input of u_eq.g_tap[1].u_tap.iq_low[10]
   * - func_b
     - +223.2 ps, as func_a
     - +5.3 ps, as func_a
   * - func_a_g2
     - +46.5 ps, u_car.qs_high[4] to u_car.scaled_i[14] (launch at
       274.1 ps, clock to QN 102.0 ps, data at 1,058.7 ps, capture at
       1,135.7 ps with 30.0 ps of reconvergence credit and a 33.5 ps setup);
       rst_clock_n's bound +47.5 ps
     - +5.3 ps, as func_a
   * - func_b_g2
     - +160.7 ps, rst_clock_n to u_clock_switch.enable_b_q
     - +5.3 ps, as func_a
   * - shift
     - +506.0 ps, u_clock_switch.enable_a_q to itself (clk_a)
     - +5.3 ps, as func_a
   * - capture
     - +506.0 ps, as shift
     - +5.3 ps, as func_a

The rst_clock_n bound in func_a_g2 read +17.9 ps in the flow at global
route, +51.2 ps routed, and +47.5 ps in sign-off. The flow's view at global
route is thus 29.6 ps short of sign-off's, where r29h's was 43.1 ps short.
The rest lies in the clock latency that the global-route estimate gives the
reference register (279.7 ps in sign-off), which the bound pays on the
launch side alone; after routing the flow reads it within 4 ps.

The release run, r32
--------------------

r32 is ``make signoff SIGNOFF_ARGS=--release`` in r31's checkout, pulled to
commit 1bb04c5 (r31's record and the ECO stage's dating of its copies),
standing beside the locked limits, then ``make clock-report``. make ran the
ECO stage again, which found every aim met and left the database unchanged,
made the GDS, picture and hand-off again from the same DEF, and ran the
sign-off and the own checks; it exited 0 after 94 minutes::

    PASS  rebuilt      13 of 13 items passed
    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed, 501 s
    PASS  slack        138 of 138 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 4243 s
    PASS  mutants      2 of 2 items passed, 4523 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

Every own simulation and check passed and each failing twin failed: the plan
switch at both grades, the crossings at grade 2 (six runs, seven planted
faults), reset from X, the equalizer comparison, scan shift through all
eight chains as stitched, insertion and skew in all six modes at both
corners, SLVT (7.99%), outline (54.00%), contacts, feed points, spares (all
1,425 free), trunks and the power breakdown with grade 2's bounds. The
clock report is line for line r31a's. The build folder of r32 is r31's, so
r32 is not a rebuild from an empty folder; r31 was, and r32 ran on it after
the record that a release run compares with had been written and
committed.

What was not checked
--------------------

The DRC deck sampled 80 of the die's 396 windows. The SRAM views are typical
only, so every path, power and drop figure through an SRAM is an estimate.
No simulation of the routed netlist with delays was run. The locked bench
runs at the base grade's clocks alone; grade 2's clock ratios were simulated
by the plan-switch and crossing simulations on the RTL without delays, so
no synchronizer was seen to go metastable there. Grade 2's power and drop
are upper bounds scaled from the base grade's workload run, not a run of the
workload at grade 2's clocks. No test pattern was generated or simulated in
capture. The clock tree's structure around the CORDIC was not changed, and
the kept pins' cost of 4 ps found in r29h was not traced. The ECO stage's
aims by mode did not run on a database that needs repair: r31's ECO found
every aim met, and ``make eco-bad`` on r31a's routed database, started
beside the release sign-off, was stopped by the machine's memory in the
first reading of the aims (its repair had reached 34.9 GB), as was a
session that only read the aims and compared the slacks.

What we would try next
----------------------

- Keep each CORDIC stage's flops under one branch of the tree, by a group
  or by clock-tree buffers placed by hand; on r31 they still lose 5.5 to
  15.5 ps to skew in func_a_g2, and their worst endpoint lies 4.2 ps from
  the block's.
- Give the global-route stage a clock latency nearer extraction's (its
  estimate puts the tree about 25 ps late), so that the inputs' and resets'
  bounds are not repaired for slack that sign-off does not need.
- Win back the hold margin: +5.3 ps at FF against r29's +12.1 ps, on the
  scan link from u_eq.g_tap[1].u_tap.x_q[0], which setup repair made an
  SDFHx4 in SLVT (clock to QN 24.8 ps at FF), to the scan input of the next
  flop on its chain. The flow's hold margin of 5 ps is what hold repair
  left there.
- A workload run at grade 2's clocks for a measured power figure, which
  needs a bench that takes the grade.
