r34: release 2.2
================

Release 2.2 changes no RTL, netlist or layout. It adds the rule for commands
in flight at each reset to the interface document, the crossing simulation
at both grades with the reset sweeps, and the ECO stage's changes from run
r33. Run r34 is the release run: a clean checkout of commit 17f0bf7 in a
folder beside the locked limits, with an empty build folder, then
``make signoff SIGNOFF_ARGS=--release`` with four threads, and
``make clock-report`` after it.

The layout
----------

The flow built the layout from synthesis to GDS, and the ECO stage found
every scene at its aim and left the routed database unchanged. The routed
and final DEF are byte for byte r31's (sha256 080fe9a5...2f292b47), so the
record in ``runs/signoff.csv`` stays r31's. Release 1.3's layout was rebuilt
for the frozen check and matched its hash.

The sign-off
------------

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 166 s
    PASS  crossings    23 of 23 items passed, 353 s
    PASS  slack        138 of 138 items passed, 1779 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

Its figures are r31's: setup slack +46.5 ps (func_a_g2 at SS), hold +5.3 ps
(FF), 79,751 synthesized cells, 14,059 um2 of cells, 518,540 um of wire,
77.42 mW with the SRAMs' estimate and 36.71 mW outside them.

The project's checks after it (``make -k sim-checks own-checks
own-checks-bad``) passed, and every failing twin failed: the plan switch at
both grades, the reset, equalizer comparison and scan-shift simulations, the
crossing simulation's twelve runs at both grades with its eight planted
faults, insertion and skew in all six modes at SS and FF, SLVT (7.99% of the
cells), outline (54.00%), contacts, feed points, spares (all free), trunks
and the power breakdown with grade 2's bounds. ``make signoff`` exited 0
after 2 h 15 min, with a peak of 38.5 GB. ``make clock-report`` gave a
report byte for byte r32's.

CI
--

``.ci/run`` on a clean clone of commit 88593fe (the release commit with the
run table's new rows) beside a copy of the locked limits, with an empty
HOME: 8 passed, 0 failed, in 18.5 min, the lock applied (3 of 3) and the
crossing simulation's targets among the steps.
