r36 and r37: release 2.3 laid out again
=======================================

Release 2.3's first layout, r35 (*r35: release 2.3, six port faults*), left
2,252 scan flops off the scan chains, and its placed netlist could not be
proved equivalent to the RTL. Run r36 lays the same RTL out again from
synthesis with both causes mended, in the kept outline, core and pins, and
is release 2.3's layout of record. Run r37 is the release-form sign-off on
it.

What changed against r35
------------------------

- The scan stitcher takes every SDFH flop (commit 149c7e6). In r35, global
  placement had given 2,252 scan flops the LVT master before stitching, and
  the stitcher took only the RVT master of the swap stage.
- The ring slicer's waiting set stands under the synthesis script's gating
  exceptions (commit 6d55320). Since release 2.3 the slicer takes every
  reference load, so that set's enable is the plain load valid, and
  synthesis had put 27 clock gates of its own behind the set's RTL gate. The
  equivalence proof takes each gate as its registers' enable and found no
  relation between the registers through such pairs: on r35's placed and
  synthesized netlists it ended undecided at 600 s, at 1,800 s and with the
  three resets named, reporting 222 synthesis gates without a partner. With
  the exception, the synthesized netlist (79,759 cells, 269 synthesis gates
  over 2,334 bits) and r36's placed netlist were each proved equivalent
  within about a minute (``make equiv``: ``Verdict: EQUIVALENT``).
- ``make check-gate-nesting`` (commit fad5957) fails on any synthesis gate
  whose clock comes from another gate. On r35's synthesized netlist it
  reported the 27 gates behind ``u_car.u_slicer.u_waiting_gate``; on r36's
  it reads ``289 clock gates, 0 behind another gate: pass``, and its twin
  fails on a hand-written pair. Both are CI steps.

The RTL is release 2.3's, unchanged since r35.

Run r36
-------

The flow ran from synthesis to GDS on the inputs of commit 6d55320 (``make
final``, four threads, 1 h 30 min; the synthesis script's change stood in the
working tree when the run began and was committed unchanged), and the
sign-off's rebuilt check found every stage of it current at 4fd6c4f. The router
ended with 0 violations, and the ECO stage found every scene at its aim and
left the routed database unchanged.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, SS; hold FF)
     - func_a_g2
     - func_a
     - func_b_g2
     - hold
   * - placed (ideal clocks)
     - -54.6 ps (r35: -9.8)
     - +42.4 ps
     - +163.7 ps
     - +32.1 ps at SS
   * - clock tree
     - -5.4 ps (r35: +1.7)
     - +44.8 ps
     - +107.6 ps
     - +5.9 ps
   * - global route
     - -3.9 ps (r35: +20.7)
     - +46.1 ps
     - +108.9 ps
     - +6.7 ps
   * - routed and final
     - +29.7 ps (r35: +38.7)
     - +79.7 ps
     - +143.0 ps
     - +0.3 ps

The placement's worst path ran in the SOF correlator
(``u_acq.u_sof_correlator.scaled_low[4]`` to ``candidate``, -51.2 ps at
grade 2's period); the repair from the clock tree on brought func_a_g2 to
-5.4 ps. Global route ended with no overflow on any layer (its first routes
were 1,577 tracks short on 1,482 edges; the tightest area at 83%). The
flow's hold at FF ended at +0.3 ps after detailed routing, where the repair
at the tree and at global route had left +5.9 and +6.7 ps; the ECO stage
repairs only a negative hold slack, so it left it.

``make check-floorplan`` on r36's placement: 18,236 scan flops in seven
chains of 2,394 or 2,395 on the core tree and one of 1,477 on the host tree,
``check_floorplan: pass``. ``make handoff``: twelve timing models, 531 arcs
each, 0 missing, 0 misses against flat timing; the LEF is byte for byte the
committed one (views of commit 4fd6c4f). ``make clock-report``: every skew
within 80 ps in every mode at SS and FF (the clock report gives the
figures).

Sign-off with ``--record`` (r36)
--------------------------------

``make signoff SIGNOFF_ARGS="--record -j 6"`` at commit 4fd6c4f, in the
build folder of the flow run; the command took 2 h 6 min and ended::

    PASS  crossings    24 of 24 items passed, 1071 s
    PASS  slack        138 of 138 items passed, 3724 s
    PASS  gatesim      24 of 24 items passed, 4680 s
    PASS  mutants      2 of 2 items passed, 5162 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

The record is commit 2ad0067. The own simulations and checks that ``make
signoff`` runs after the command were stopped in that run and run at once
on their own on the same layout (``make -k sim-checks`` and each own check
with its failing twin but the power breakdown, which needs a sign-off run's
power check and ran after the release run): exit 0. Every simulation passed
and every planted fault failed as it must (plan switch at both grades,
four-state reset, equalizer comparison, scan shift, twelve crossing runs
with eight planted faults, host port at both grades, cut frames, clock
start at both grades), the host port simulation with its one open case
(check B, all three resets together). Every own check passed and every
failing twin failed: clock insertion and skew in all six modes at SS and
FF, SLVT at 12.68% of the cells (r35: 8.89%), the outline (starting
utilization 54.02%), contacts, feed points (19 VDD and 20 VSS straps),
spares (all free) and trunks (every run at least 90% at its rule's width).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r31 (release 2.1 and 2.2)
     - r35 (superseded)
     - r36
   * - setup SS, func_a / func_b / shift / capture
     - +97.5 / +223.2 / +506.0 / +506.0 ps
     - +98.3 / +223.8 / +569.4 / +569.4 ps
     - +74.8 / +200.7 / +569.2 / +569.2 ps
   * - setup SS, func_a_g2 / func_b_g2
     - +46.5 / +160.7 ps
     - +45.9 / +161.3 ps
     - +24.8 / +138.2 ps
   * - hold FF, every mode
     - +5.3 ps
     - +6.4 ps
     - +6.6 ps
   * - synthesized / placed cells
     - 79,751 / 89,534
     - 79,331 / 89,671
     - 79,752 / 90,500
   * - cell area
     - 14,059.5 um2
     - 14,083.8 um2
     - 14,178.8 um2
   * - wire length
     - 518,540 um
     - 506,748 um
     - 525,292 um
   * - power outside the SRAMs / with them
     - 36.71 / 77.42 mW
     - 36.46 / 77.17 mW
     - 37.74 / 78.46 mW
   * - clock power
     - not recorded here
     - not recorded here
     - 6.80 mW
   * - worst static drop
     - 1.28%
     - 1.29%
     - 1.28%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 98.6% / 98.1%
     - 98.5% / 97.9%
     - 98.5% / 97.9%

The setup figures are 21 to 24 ps below r35's in the base grade's func_a
and func_b and in both grade-2 modes; shift and capture kept theirs. In all
four functional modes the worst figure is now rst_clock_n's bound to the
clock switch's flops (sign-off timing reports of the release run r37, the
same layout)::

    func_a_g2 SS, path delay   rst_clock_n -> u_clock_switch.leg_a_seen_stage1_q   +24.8 ps
    func_a_g2 SS, clk_core     u_eq.take_q[0] -> u_eq.mqc_low[15]                  +49.7 ps
    func_a    SS, path delay   rst_clock_n -> u_clock_switch.leg_a_seen_stage1_q   +74.8 ps
    func_a    SS, clk_core     u_eq.take_q[0] -> u_eq.mqc_low[15]                 +146.7 ps

The bound's path runs 165 ps from the port through four buffers, the
switch's clear gate (``u_clock_switch.u_clear``) and one more buffer to the
flop's reset pin. In r35 the bound read +48.3 ps in func_a_g2 and the worst
clk_core path +45.9 ps, so the bound lost 23.5 ps and clk_core gained
3.8 ps. The flow read func_a_g2 at +29.7 ps after routing and the sign-off
at +24.8 ps, where in r35 the sign-off read 7.2 ps better than the flow. The power
outside the SRAMs rose by 1.29 mW over r35 and stays 1.51 mW inside the
specification's 39.25 mW; the cause of the rise was not traced. The mutant
survivors are 7 and 10 (all) and 96 (control, the port-side two-trailer
count, which the host port simulation kills when applied by hand, run record
r35). The testbench's relock after the switch back to
plan A takes 86 symbols as in r35 (r31: 2,022; the limit is 4,000); the
cause was not traced.

Release run (r37)
-----------------

``make signoff SIGNOFF_ARGS="--release -j 6"`` at commit 2ad0067 (the
record), in the same build folder; the command took 1 h 50 min and ended::

    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  crossings    24 of 24 items passed, 964 s
    PASS  slack        138 of 138 items passed, 2946 s
    PASS  gatesim      24 of 24 items passed, 4804 s
    PASS  sdc          58 of 58 items passed, 6576 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

Every figure of its report equals the record run's but the RTL simulation's
run time. The own simulations and checks that ``make signoff`` runs after
the command were stopped, since they had run on the same layout (above);
the power breakdown, which reads the sign-off run's power check, ran on
r37's: at most 41.92 mW outside the SRAMs at grade 2 (limit 43.6 mW) and a
static drop of at most 1.42% (limit 3%), with its cut-table twin and its
grade-2 twin (50.27 mW, 3.11%) failing as they should.

Not run or not checked
----------------------

- No figure here was taken on a clean clone: r36's flow, hand-off and both
  sign-off runs ran in one build folder of the main checkout. CI's steps run
  on a clean clone at each landing.
- The flow-to-sign-off difference in setup (sign-off 4.9 ps worse in
  func_a_g2, where it had been better in r31 and r35) was not traced.
- Why rst_clock_n's bound lost 23.5 ps, and why the power rose, was not
  traced; the placement started further off than r35's (-54.6 against
  -9.8 ps at grade 2's period) and the SLVT share rose from 8.89 to 12.68%.
- ``make eco-bad`` plants its misses on cells of r31's layout and was not
  run on r36.
