r29 and r30: the base-layer spin, release 2.0
=============================================

Release 2.0 lays the block out again from its RTL inside release 1.4's
outline and pins, for a tape-out that takes new base masks. It takes in the
carrier lock bits of release 1.4 as ordinary logic, removes what served no
output, and makes scan capture a fourth timed mode. r29 is the layout of
record and its whole sign-off with ``--record``; r30 is the release run from
a clean checkout. The trials that decided the flow settings are r29a to
r29h.

What changed in the RTL
-----------------------

The statistics banks wrote the sum I and sum Q fields of every data symbol,
and no unit read them (review item V4, mutant survivor 108). Their adders,
the z registers that fed them in the statistics unit and the carrier unit's
z outputs go; the banks now write bits 127:64 of each entry as zero, and the
SRAM keeps its 128-bit word. The carrier unit's ``lock_held`` held the same
value as ``symbol_lock`` at every locked header or pilot symbol, so
``symbol_lock`` now holds it itself (reset, cleared by an unlocked symbol,
loaded from pilot lock at a data symbol, held otherwise) and ``lock_held``
goes. No port, register address, packet or readout word changes.

The bench runs unchanged: every expected output and check of release 1.4
stands, and the new cases only add (below). Cells and area from synthesis
with the units kept as modules (``make unit-cells``, the synthesis script of
the flow), release 1.4's RTL at commit 5f2b6c4 against release 2.0's:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.4 cells / um2
     - release 2.0 cells / um2
   * - acq
     - 10,454 / 1,626.2
     - 10,421 / 1,624.1
   * - eq
     - 19,190 / 2,825.5
     - 19,158 / 2,822.7
   * - car
     - 17,621 / 2,537.1
     - 17,489 / 2,515.7
   * - stat
     - 10,619 / 4,309.8
     - 10,006 / 4,225.9
   * - host
     - 18,501 / 6,414.4
     - 19,508 / 6,432.6
   * - top
     - 83 / 14.8
     - 81 / 14.8
   * - total
     - 76,468 / 17,727.9
     - 76,663 / 17,635.8

The removal takes 613 cells and 83.8 um2 from stat and 132 cells and
21.4 um2 from car. acq, eq and host have no RTL change; their counts move by
synthesis alone (host by 1,007 cells but 18.2 um2, where the same RTL mapped
to more small cells), so the by-unit count carries about 1% of noise. Flat
synthesis, which the layout takes, went from 79,211 to 78,470 cells and
from 18,420 to 18,243 registers (17,955.9 to 17,835.4 um2).

Capture as a timed mode
-----------------------

Capture's constraints hold scan_mode at 1, so clk_core comes from clk_scan
through the switch's scan leg and every register of clk_core and clk_host is
clocked by clk_scan at 100 MHz through the test multiplexer. Each clock gate
follows its functional enable, and scan_en is left free with the tester's
budget of half the clk_scan period, so that its tree to the SE pins is timed
(review item S3). The paths between the host and core registers are
ordinary paths of one clock there; no exception lies on them. The switch's
plan-leg registers stay on clk_a and clk_b in capture, held cleared by
scan_mode, so the paths between them and the clk_scan registers keep the
crossing bound of the other modes (a maximum delay of the shorter period,
no hold check); the specification's *Modes* section gives that reason. The flow reads
and repairs capture with the other three modes at every stage, and the
hand-off gains its SDC and its models at SS and FF.

Flow settings and trials
------------------------

Run record r27 traced release 1.3's loss of func_a margin to three causes:
the repair after global route stopped about 10 ps early, the load-sized
leaves split the CORDIC stage pairs one tree level higher, and a repair
buffer drove 46 loads on a CORDIC sign net. Each trial below was judged at
global route unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r29a
     - fanout limit 24 for repair and the tree builder
     - the tree builder stopped, because the limit capped its clusters;
       placed func_a -85.6 ps. The limit is not given to the tree builder
       since.
   * - r29b
     - fanout limit 40 for repair, repair after global route aims 35 ps
       over the clock, capture with scan_en held low, free pin placement
     - global route clk_core +65.9 ps (worst: CORDIC y_stage 1 to 2, launch
       305.4, capture 260.1, credit 38.8 ps), overall +42.0 ps (recovery
       from rst_clock_n); sign-off setup +79.2 ps, recovery +60.7 ps, hold
       +9.6 ps at FF, capture hold +3.2 ps on scan_en
   * - r29c
     - as r29b without the fanout limit
     - global route +47.6 ps, 164 nets with more than 40 loads (up to 64)
   * - r29d
     - as r29b with a 5% delay derate in synthesis
     - 79,725 cells, placed -81.6 ps; stopped
   * - r29e
     - as r29b with a 30 ps skew bound for the tree builder
     - identical to r29b: the bound did not bind
   * - r29f
     - as r29b without capture
     - identical to r29b (688 tree-stage and 1,277 global-route hold
       buffers): capture with scan_en low adds none. With scan_en free on
       the same placement, 691 and 1,302 (+3 and +25)
   * - r29g
     - as r29b with scan_en free in capture (the flow of record but for the
       pins)
     - global route func_a +45.2 ps (sof_correlator), routed +45.7 ps;
       sign-off setup func_a +52.1 ps, recovery +66.6 ps, hold +9.6 ps at
       FF in every mode, capture setup +569.9 ps. The free pin placer had
       moved 179 of the 187 pins, up to 86.8 um (smp_i[5])
   * - r29h
     - as r29g with every pin where release 1.3's routed layout has it
     - placed func_a -11.5 ps (r29g: -80); global route +11.3 ps on
       rst_clock_n's max-delay path to the switch's plan-select flops
       (+54.4 ps in sign-off timing); routed +40.5 ps; sign-off setup func_a +48.3 ps (an
       equalizer tap's multiplier, u_eq.g_tap[2] x_i to ii_low), hold
       +9.9 ps at FF
   * - r29
     - as r29h with setup repaired to 55 ps in the ECO stage on the routed
       database
     - sign-off setup func_a +54.1 ps, hold +12.1 ps at FF (below)

Of the three causes, the repair margin and the fanout limit are fixed in the
flow's settings (35 ps after global route, fanout 40 for repair). The tree
split is not: the one tree-builder setting tried, a 30 ps skew bound (r29e),
changed nothing, and the CORDIC's worst pair in r29b still had 38.8 ps of
reconvergence credit against r23's 34.7. It is listed as open. The kept pins cost r29h 4 ps of
sign-off slack against r29g, and r29h missed func_a's +49 ps by 0.7 ps, so
the ECO stage on the routed database now repairs setup to 55 ps wherever a
scene lies below it (sign-off read the routed block 0 to 8 ps better than
the flow's extraction in r29g and r29h).

The layout of record
--------------------

``make final`` at commit 5e9bb36, four threads. The core is release 1.3's
(208.980 x 174.150 um in a 213.300 x 178.470 um die); the scan netlist with
the placed spares fills 53.48% of it (the outline check, ``make
check-outline``), under its point of 54%, and 54.9% after placement. The spare stage lays the 95
clusters of 15 cells again on the same grid, all free (1,425 cells,
173.1 um2). The scan stitch puts all 18,218 flops on the eight chains
(2,394 to 2,395 flops, the last 1,454), the carrier lock registers of
release 1.4 among them. Flow figures (the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - func_a setup SS
     - hold FF
     - notes
   * - placed
     - -11.5 ps
     - not timed at FF (+32.1 ps at SS)
     - 54.9% utilization
   * - clock tree
     - +7.3 ps
     - +5.7 ps (shift and capture; func_a +7.1 ps)
     - 930 clock buffers, 697 hold buffers
   * - global route
     - +11.3 ps
     - +11.5 ps
     - 0 overflow, 677,353 um, 1,096 hold buffers, 166 setup buffers
   * - routed
     - +40.5 ps
     - +10.0 ps
     - 0 router violations
   * - ECO
     - +49.1 ps
     - +12.1 ps
     - 182 buffers added, 121 cells resized, 6 moved; 841 nets rerouted
       (382 with new or changed pins), 0 router violations

The ECO repair stopped at +49.1 ps in the flow's figure, short of its 55 ps
aim, where further steps gained less than they cost. Sign-off reads the same
database at +54.1 ps.

The frozen outline and pins
---------------------------

The sign-off ``[frozen]`` check keeps pins, pin order, outline and ports
against release 1.3's routed DEF, rebuilt by ``make base`` from commit
89da1a2 and checked against run r26's SHA-256 (matched, this session). The
hand-off LEF is byte for byte release 1.4's (``cmp`` against
views/sifaka_evm.lef at commit 5f2b6c4): size, pins and the obstructions,
which are cut back from the pins and the M7 straps, did not move.

The record run, r29
-------------------

r29 is ``make final``, ``make handoff``, ``make clock-report``, the whole
sign-off run with ``--record`` (``signoff run signoff/sifaka_evm.toml -j 4
-D flow=build/flow -D base=build/base/flow --record``) and ``make -k
sim-checks own-checks own-checks-bad`` on the layout of commit 5e9bb36. It
ended::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  slack        90 of 90 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 4669 s
    PASS  mutants      2 of 2 items passed, 4941 s
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

Every own simulation and check passed and each failing twin failed: plan
switch (narrowest clk_core pulse 0.500 ns over 30 switches, relock within
2,504 symbols), reset from X, equalizer comparison,
scan shift on the routed netlist through all eight chains as stitched
(2,394, 6 x 2,395 and 1,454 flops), insertion in all four modes, skew in
every mode and corner, SLVT, outline, contacts, feed points, spares (all
1,425 free, 190 spare flops with the clock tied low), trunks and the power
breakdown. The hand-off compares each of the eight models with flat timing
at 531 arcs, 0 missing, 0 misses.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r27)
     - release 2.0 (r29)
   * - synthesized cells, registers (sign-off count)
     - 79,204, 18,420
     - 78,463, 18,243
   * - placed cells, cell area
     - 86,600 and 1,425 spares, 13,999.6 um2
     - 87,184 with the 1,425 spares, 13,841.5 um2
   * - spares used / free
     - 12 / 1,413
     - 0 / 1,425
   * - setup slack at SS, func_a / func_b / shift / capture
     - +34.1 / +185.9 / +555.0 ps / not timed
     - +54.1 / +178.9 / +504.6 / +504.6 ps
   * - setup slack at TT and FF, func_a
     - not recorded here
     - +168.0 and +226.5 ps
   * - hold slack at FF, every mode, gating checks included
     - +8.7 ps (capture not timed)
     - +12.1 ps in each of the four modes
   * - clk_core insertion from the pin, func_a / func_b / shift / capture (SS)
     - 277.5 / 281.5 ps / - / -
     - 282.4 / 282.9 / 278.8 / 278.8 ps (limit 350)
   * - clk_core skew with the SRAMs, SS / FF; clk_host, SS
     - 39.3 / 35.1 ps; 7.5 ps
     - 47.9 / 32.0 ps (registers alone 36.1 ps at SS); 8.8 ps
   * - static drop, VDD / VSS
     - 1.16 / 1.29%
     - 1.17 / 1.28% (8.2 / 9.0 mV)
   * - power, total / outside the SRAMs
     - 78.20 / 37.46 mW
     - 76.92 / 36.21 mW (-1.25 mW, -3.3%; limit 39.25)
   * - clock buffers / clock gates / registers / combinational
     - 6.27 / 0.51 / 17.21 / 13.46 mW (r25)
     - 6.09 / 0.49 / 16.97 / 12.65 mW
   * - acq / eq / car / stat / host
     - 7.24 / 13.71 / 7.31 / 1.70 / 0.71 mW (r25)
     - 7.15 / 13.34 / 6.99 / 1.40 / 0.73 mW
   * - registers behind a gate
     - 10,389 of 18,418
     - 10,240 of 18,243
   * - SLVT share of cells
     - 15.01%
     - 9.98%
   * - wire length, vias
     - 521,255 um
     - 504,599 um, 837,710 vias
   * - DRC, LVS
     - 0 judged markers (80 of 396 windows); pass
     - 0 judged markers (80 of 396 windows); pass
   * - frozen: pins, pin order, outline, ports
     - base layers and placement kept as well; 0 cells changed, 23 nets
     - held to release 1.3's routed DEF; the sign-off counts 7,129 cells
       added, 7,970 removed, 49,977 resized, 78,630 moved and 96,757 nets
       rerouted against it, as a new layout must
   * - bench, coverage, mutants
     - 12 of 12; 98.6 / 98.1%; 28 of 30, 18 of 20
     - 12 of 12; 98.6 / 98.1%; 28 of 30, 20 of 20
   * - throughput, relock plan A / plan B
     - 500.00 symbols per 1,000 cycles
     - 500.00, 2,022 / 2,863 symbols

Release 1.4's power by component and unit is release 1.3's breakdown (run
r25), since release 1.4 kept every cell and r27 measured 0.003 mW more. The
power saved lies in stat (-0.30 mW, the sum adders and their registers) and
car (-0.32 mW); acq and eq, without an RTL change, each read a little lower
on the new layout. The mutants are drawn afresh from the new RTL: the two
survivors are release 1.4's survivors 7 and 10 (the clock monitor's window
and the capture readout queue's full, see the bench's notes), and the
mutants of the removed logic (105 and 106) no longer exist.

r30, the release run
--------------------

r30 is ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 4381c79 with an empty build folder, then ``make clock-report``. It
rebuilt release 1.3's layout from commit 89da1a2 (hash matched), built the
layout of record from synthesis on, whose routed DEF is byte for byte
r29's (SHA-256 336f6f83...), made the hand-off and ran the sign-off and the
own checks. make signoff exited 0 after 101 minutes, while CI ran beside it
for part of that time::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 4136 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: lock, antenna, levels, faults

The lock check was not applicable there (N/A): the clone stood in a cache
folder beside no locked-limits folder, so the sign-off had no lock to
compare. ``signoff run --only lock`` on a
clean clone of the same commit in the project's own work folder passed
(2 of 2 items), as the lock check of r29 and of CI did. The record check
compares 22 figures with runs/signoff.csv and passed, every own simulation
and check passed and each failing twin failed, and the clock report is line
for line r29's.

Capture's worst paths
---------------------

From the sign-off timing of r29, capture mode:

.. list-table::
   :header-rows: 1

   * - check
     - path
     - slack
   * - setup SS, clk_core group
     - scan_en (tester budget 5 ns) to u_host.u_result_fifo.word_q[26][27]
     - +3,904.3 ps
   * - setup SS, clk_scan group (host registers)
     - scan_en to u_host.u_egress.skid_data_q[43]
     - +3,845.6 ps
   * - setup SS, mode's worst
     - u_clock_switch.enable_a_q to itself on clk_a (the switch's own
       registers, as in shift)
     - +504.6 ps
   * - hold FF, clk_core group
     - u_car.point[2] to u_car.point_slot[1][7]
     - +12.1 ps
   * - hold FF, clk_scan group
     - u_host.u_crossing.bundle_data_q[6] to
       u_host.u_command_queue.entry_q[0][9]
     - +13.0 ps

The host-to-core and core-to-host paths of the register crossing are
ordinary paths of clk_scan in capture; the worst of them is the hold path in
the clk_scan group above. What the hold repair added for capture was
measured on r29b's placement (r29f): with scan_en held low none, and with
scan_en free 3 buffers at the clock tree stage and 25 after global route,
the buffers on scan_en's tree to the SE pins. The layout of record took 697
hold buffers at the clock tree stage and 1,096 after global route over all
four modes.

Worst paths of every mode
-------------------------

Sign-off timing of r29 (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
   * - func_a
     - +54.1 ps, rst_clock_n to u_clock_switch.plan_sel_a_stage1_q (its
       max-delay path); first register path +54.4 ps,
       u_acq.u_differential.d_i[0] to u_acq.u_sof_correlator.group_i[4][14]
     - +12.1 ps, u_car.point[2] to u_car.point_slot[1][7]
   * - func_b
     - +178.9 ps, rst_clock_n to u_clock_switch.plan_sel_a_stage1_q
     - +12.1 ps, as func_a
   * - shift
     - +504.6 ps, u_clock_switch.enable_a_q to itself (clk_a)
     - +12.1 ps, as func_a
   * - capture
     - +504.6 ps, as shift
     - +12.1 ps, as func_a

What was not checked
--------------------

The DRC deck sampled 80 of the die's 396 windows. The SRAM views are typical
only, so every path, power and drop figure through an SRAM is an estimate.
No simulation of the routed netlist with delays was run. The capture
constraints time the patterns' capture cycle; no test pattern was generated
or simulated in capture. The by-unit cell counts carry synthesis noise of
about 1% (host). The fall of pilot lock in the record's own cycle is now
reached by the bench's contention run (the bench's notes), but only at the
fixed clock ratio and on plan A.

What we would try next
----------------------

- Keep each CORDIC stage's flops under one branch of the tree, by a group
  or by clock-tree buffers placed by hand; a skew bound did not (r29e).
- Give the rst_clock_n path a flow budget nearer sign-off's: at global
  route the flow timed it at +11.3 ps and made it the repair's worst
  endpoint, where sign-off reads +54.1 ps on the routed layout (r29h).
- Find why the kept pins cost r29h 4 ps of sign-off slack against r29g's
  free pins; not traced here.
