r33: the ECO stage where it must repair
=======================================

Release 2.1's ECO stage repairs each mode to a setup aim of its own (func_a
55 ps, every other mode 6 ps), read into the constraints on every setup
uncertainty and off every crossing and reset bound (review item G1). On the
layout of record r31 every scene already met its aim, so the stage left the
database unchanged and the repair path had never run. ``make eco-bad`` runs
it on a copy of r31's routed database with misses planted in it, alone on
the machine, and then once more with an aim that no repair can reach. All
runs here are on r31's routed database (``build/flow/routed.odb`` of the
clean-checkout build of release 2.1), from the eco-bad target of this
release, with four threads. The plant came out byte for byte the same in
r33a, r33b and r33c.

The plant
---------

``tests/cases/routed_misses.tcl`` gives every combinational cell on two
paths the weakest drive of its function in RVT that fits its place: the
worst path of the bound from rst_clock_n to the clock switch (four cells,
BUFx12f and AND2x6 in SLVT down to BUFx2 and AND2x2 in RVT) and the worst
path between clk_core registers in func_a_g2 (19 cells, u_car.qs_high[4] to
u_car.scaled_i[14]). While plan B at grade 2 still met, it weakened the
worst clk_core path of func_b_g2 with cells left (19 cells,
u_acq.u_sof_correlator.line_q[48][2] to group_q[0][15]). It then takes out
the hold buffers of the worst hold paths at FF (four), reroutes the changed
nets, and times the copy after routing and extraction:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS clean / planted
     - new misses (between clk_core registers)
     - rst_clock_n bound clean / planted
     - hold WNS clean / planted
   * - func_a_slow
     - +101.2 / -136.2
     - 17 (9)
     - +101.2 / -27.7
     - +17.8 / -8.6
   * - func_a_g2_slow
     - +40.1 / -233.2
     - 23 (13)
     - +51.2 / -77.7
     - +17.8 / -8.6
   * - func_b_g2_slow
     - +164.3 / -15.0
     - 1 (1)
     - +164.3 / +35.4
     - +17.8 / -8.1
   * - func_b_slow
     - +226.8 / +97.9
     - 0
     - +226.8 / +97.9
     - +17.8 / -8.1
   * - every mode at FF
     - met in both
     - 0
     - met in both
     - +5.6 / -12.3 to -13.0 (2 ends)

The plant requires new misses between clk_core registers in func_a,
func_a_g2 and func_b_g2, a missed bound from rst_clock_n in func_a and
func_a_g2, and new hold misses at FF in func_a, func_a_g2 and func_b_g2. It
does not reach func_b, which keeps +97.9 ps. Four earlier forms of the plant
did not stand. The first weakened the launch clock's tree as well, since a
path's pins run from the endpoint back past the startpoint into the tree,
and was stopped. The second stopped on a port's pin taken for a cell, and
the third, reading the pins in the wrong direction, weakened nothing on the
reset path and stopped on that. The fourth left func_b_g2 at +2.7 ps and
stopped on its own check ("no new setup miss in func_b_g2_slow"), so the
plant now weakens the func_b_g2 path above.

The stage's own checks
----------------------

Before the setup repair the stage reads every mode with its aim and checks
that each end moves by exactly that: the worst end of each scene and the
100 worst ends of each path group and scene, 2,909 ends in all, register
paths, ports and the crossing and reset bounds alike. Every one moved by
exactly its aim, and the constraints read again without the aims gave the
first reading back:

::

    ECO aim check: 2909 ends compared, 0 not moved by exactly their aim
    ECO aim check func_a_slow    repair aim   57.0 ps: worst setup slack   -136.2 ps, with the aim   -193.2 ps (moved   57.0 ps), read again   -136.2 ps
    ECO aim check func_a_g2_slow repair aim    8.0 ps: worst setup slack   -233.2 ps, with the aim   -241.2 ps (moved    8.0 ps), read again   -233.2 ps
    ECO aim check func_b_g2_slow repair aim    8.0 ps: worst setup slack    -15.0 ps, with the aim    -23.0 ps (moved    8.0 ps), read again    -15.0 ps

The stage stops on a lowered aim, which it reads from ECO_SETUP_AIM for the
failing case (review item R3):

::

    $ ECO_SETUP_AIM="func_a 0" (the ECO stage alone)
    Error: stage.tcl, 20 ECO_SETUP_AIM: func_a 0 is no mode, no number or below the mode's aim of 55 ps

Runs r33a and r33b: every miss repaired, one aim short
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - verdict
     - cells added / resized / moved, nets rerouted, router violations
     - time, peak memory
   * - r33a
     - repair to each aim
     - every miss repaired; aim not reached in func_a_g2_slow (+5.7 ps of
       6 ps)
     - 212 / 44 / 1, 481, 0
     - 31.6 min, 40.1 GB
   * - r33b
     - repair to each aim plus 2 ps
     - the same: +5.7 ps of 6 ps in func_a_g2_slow
     - 212 / 45 / 1, 483, 0
     - 30.5 min, 40.7 GB

After either ECO, func_a had +55.7 ps, func_b +181.4, func_b_g2 +118.9,
shift and capture +499.4 ps, and hold at FF +8.1 ps in every mode, with no
slew, capacitance or fanout violation. The setup repair's own table shows
why func_a_g2 stayed short. It resized 52 cells, 48 of them only by
threshold voltage, and stopped with the bound from rst_clock_n at -0.5 ps
against its aim (r33a, and -2.5 ps against aim plus 2 in r33b):

::

          5c |       0 |      52 |        0 |      0 |     0 |    +0.0% |   -0.515 |       -1.8 |      6 | u_clock_switch.enable_b_q$_DFF_PN0_/RESETN
       final |       0 |      52 |        0 |      0 |     0 |    +0.0% |   -0.515 |       -1.8 |      6 | u_clock_switch.enable_b_q$_DFF_PN0_/RESETN
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9933] Room was not short (13462 um^2 free, 94.7 % of the cells): further steps gained less than they cost

The four weakened cells of the reset path had gone back to SLVT but not to
their drive, and the repair's table names its area price as the reason it
stopped. The 2 ps guard of r33b (the repair aiming above the aim, for nets
only estimated until routed) was therefore not the cause, and stays for the
reason it gives.

Run r33c: a higher area price
-----------------------------

Run r33c priced area at 20% per 1% of period in the ECO's repair
(``set_opt_config -area_per_period 20``, commit 17f0bf7, the release
commit), since on a routed database only the new and resized cells move and
the rows have room. The plant came out byte for byte as before. The setup
repair then stopped further from the aim, at -5.0 ps against aim plus 2
(53 cells resized, 4 up, 1 down and 48 by threshold voltage), where the
default price had stopped at -2.5 ps:

::

          5c |       0 |      53 |        0 |      0 |     0 |    +0.0% |   -4.985 |      -37.3 |      8 | u_clock_switch.enable_b_q$_DFF_PN0_/RESETN
       final |       0 |      53 |        0 |      0 |     0 |    +0.0% |   -4.985 |      -37.3 |      8 | u_clock_switch.enable_b_q$_DFF_PN0_/RESETN

The run was stopped after the repair, and the stage is back at the default
price (commit 6ef863e), which is r33b's ECO stage. So ``make eco-bad`` does
not pass on this release: the planted misses are all repaired, every mode but
func_a_g2 is at its aim, and func_a_g2 ends at +5.7 ps against 6 ps, on the
bound from rst_clock_n to the clock switch. In each run the repair restored
the weakened cells' threshold voltage and did not give them back their
drive, and it ended without a move left. We have not found why it does not
size those four cells up, and the ECO stage stays short of its aim on this
plant. The stage's verdict says so apart from the repaired misses, as the
release asks of it, and ``make eco-bad`` fails on it.

Run r33d: the failing case
--------------------------

Since ``make eco-bad`` stops at its first verdict, the failing case was run
as the target runs it, on the same planted copy, with the stage of commit
6ef863e: ``ECO_SETUP_AIM="shift 900"`` raises shift's aim to 900 ps, which
no repair can give, because shift's worst path, the clock switch's own loop
on u_clock_switch.enable_a_q, spends 81.1 ps of clock latency and 90.8 ps
from clock to output against a required time of 1,004.8 ps.

It did not end as the target requires. The setup repair took on shift's
loop first (worst slack -402.4 ps with the raised aim), resized 39 cells
(15 up, 23 by threshold voltage), and stopped after four rounds with its
worst end still that loop, so the planted misses of func_a and func_a_g2
were left:

::

    ECO: 211 cells added, 0 removed, 25 resized, 5 moved; 446 nets rerouted (430 with new or changed pins) in 7 s, 0 router violations
    ECO: misses left in func_a_slow, func_a_g2_slow
    ECO: aim not reached in func_a_slow (-85.9 ps of 55 ps), func_a_g2_slow (-182.9 ps of 6 ps), shift_slow (698.9 ps of 900 ps), shift_fast (832.5 ps of 900 ps) (aims raised by ECO_SETUP_AIM: shift 900 ps)

Shift rose from +499.6 to +698.9 ps at SS, hold was repaired (+8.1 ps at FF
in every mode), and there were 0 router violations. The run took 23.8 min
and peaked at 43.1 GB. The verdict keeps the misses and the aims apart, as
it should, but the case shows that the repair, which takes one margin for
all scenes, spends its rounds on the worst end whatever its mode: an aim out
of reach in one mode leaves misses in the others. The failing case of
``make eco-bad`` therefore fails on this release too, and the stage would
need to repair the misses before it reaches for the aims, or each mode
apart, to pass it.


What was not run
----------------

The plant reaches func_b, shift and capture only through hold. Neither part
of ``make eco-bad`` passes on this release, and no change to the stage was
tried after r33d. The repaired
copies were not signed off: the figures are the flow's extraction and
timer, as the ECO stage judges them. ``make eco-bad`` needs about 40 GB and
was run alone; it is not part of ``make signoff`` or CI.
