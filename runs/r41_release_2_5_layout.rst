r40 to r42: release 2.5, the trailers after a host reset with the port stalled
==============================================================================

Release 2.4 closed a packet left open at the egress after every reset, but
one case of its two-trailer rule failed at the port. Run r41 lays out release
2.5's RTL from synthesis in the kept outline, core and pins and is its
layout of record, with its whole sign-off run with ``--record``. Run r42 is
the release-form sign-off on it. Run r40 was a first layout of the repair
that did not finish.

Cause and fix
-------------

After rst_host_n, alone or with rst_core_n or rst_clock_n, the egress closes
a packet open at the port with the error trailer, and with two trailer words
when only its last payload word is missing. The egress mux sent that
trailer only while the egress register slice was empty, and chose between
one and two trailers from the port's count of payload words still due,
which changes only as words leave the port. When the receiver held
m_axis_tready low after the release, the first trailer (without tlast)
waited in the slice, no trailer was due any more, and the answer to the next
command entered behind it. A host that follows the length rule then counted
the answer as one payload word too many and discarded it with the cut
packet. A result or readout header that became ready then could take the
same place.

A host reset now loads the open packet's payload words still due into the
count that already closes a packet cut in the FIFO, and sets the same cut
flag (``egress_mux``, commit 881213b). The trailers are then counted as they
enter the slice, and no other word enters until the last of them has, so
the port's stalls no longer matter. The port's record is read at the reset
edges, when the slice's reset holds m_axis_tvalid low and the record cannot
move. With the port record no longer deciding the trailer, one branch of the
trailer's tlast was never used, and commit 1c7c7be removed it. The slice's
empty flag, used only by the old rule, went too.

Tests
-----

Run with the egress files of commit 398b6bf (release 2.4) in a copy of the
present tree, the new and changed checks fail:

- The host port simulation's check E, whose stalled-last-word case had been
  a listed miss, now counts it as an error and also cuts the stalled last
  and middle words by rst_host_n with rst_core_n and with rst_clock_n. It
  gave 6 errors at each grade, two in each case with the last word stalled
  and m_axis_tready low for 10 cycles after the release, the first
  ``packet 91bf000880000000 (header at 24669.130 ns) has 9 payload words up
  to tlast against its count of 8, and ends with 82c0800000000008, not the
  error trailer``.
- The cut-frame simulation's new check 4 stalls a dwell-log readout of 33
  records at the port, on its last record or a middle one, through
  rst_host_n alone, with rst_core_n and with rst_clock_n, with
  m_axis_tready low until 260 ns after READ PLAN_STATUS. It gave 27 errors
  over three seeds, three in each case with the last record stalled, the
  first ``egress word 825a800000000008 with tlast 1 after 1 of the 2 error
  trailers of the packet cut at the port, expected trailer 2 with tlast``.

On release 2.5's RTL both pass. Mutants 100 and 101 of the egress mux, run
by hand at commit 1c7c7be, fail checks D and E at both grades (host port
simulation notes, *Mutants by hand*).

Runs r40 and r41
----------------

r40 was ``make final`` (four threads) on commit 881213b. It was still in
detailed routing when the one-line removal of commit 1c7c7be was made, and
r41 was started on that commit in a build folder of its own beside it. r40's
router was then stopped by the machine's memory limit (about 31 GB for the
router beside 30 GB for r41's clock tree stage; 48 GB in all), so two flows
of this block must not run side by side. r40 left no result.

r41 ran ``make final`` (four threads, about 38 min) from synthesis to GDS
in an empty build folder on the inputs of commit 1c7c7be; no RTL,
constraint or flow file changed after it up to the record. Synthesis gave
80,095 cells (18,285 registers, 18,054.8 um2), against 80,619 from release
2.4's RTL by the same script. The difference is within the synthesis noise
that the README lists. Global route ended with no overflow after one extra
iteration (its first routes were 1,187 tracks short on 1,132 edges; the
tightest area at 84%). The router ended with 0 violations, and the ECO stage
found every scene at its aim and left the routed database unchanged.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, SS; hold FF)
     - func_a_g2
     - func_a
     - func_b_g2
     - hold
   * - placed (ideal clocks)
     - +9.9 ps (r38: -14.2)
     - +106.9 ps
     - +200.3 ps
     - +26.4 ps at SS
   * - clock tree
     - -5.7 ps (r38: -56.1)
     - +44.3 ps
     - +107.0 ps
     - +5.6 ps
   * - global route
     - -5.7 ps (r38: -14.3)
     - +44.3 ps
     - +106.9 ps
     - +7.2 ps
   * - routed and final
     - +24.9 ps (r38: +17.1)
     - +74.9 ps
     - +139.3 ps
     - +6.7 ps

``make equiv``: the placed netlist is equivalent to the RTL (``Verdict:
EQUIVALENT``). ``make check-floorplan``: seven chains of 2,394 or 2,395 scan
flops on the core tree and one of 1,499 on the host tree,
``check_floorplan: pass``. ``make check-gate-nesting``: ``289 clock gates,
0 behind another gate: pass``. ``make handoff``: twelve timing models, 531
arcs each, 0 missing, 0 misses against flat timing, each written in a
session of its own mode and corner; the LEF is byte for byte release 2.4's.

Sign-off with ``--record`` (r41)
--------------------------------

``make signoff SIGNOFF_ARGS="--record -j 6"`` at commit f53fb34, in the
build folder of the flow run; the command took 52 min and ended::

    PASS  slack        138 of 138 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  gatesim      24 of 24 items passed, 2866 s
    PASS  mutants      2 of 2 items passed, 2918 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

The record is commit b4fcac2. The same make call then ran the own
simulations and checks on r41 (``make -k sim-checks own-checks
own-checks-bad``): every simulation passed, the host port simulation at
both grades and the cut-frame simulation with check E and check 4 in
place, every planted fault failed as it must, and every own check passed
and every failing twin failed (SLVT 14.02% of the cells, starting
utilization 54.09%, spares all free, grade 2 at most 40.37 mW outside the
SRAMs and a drop of at most 1.44%).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r38 (release 2.4)
     - r41
   * - setup SS, func_a / func_b / shift / capture
     - +62.3 / +185.5 / +565.9 / +565.9 ps
     - +71.8 / +197.8 / +590.4 / +590.4 ps
   * - setup SS, func_a_g2 / func_b_g2
     - +12.3 / +123.0 ps
     - +21.8 / +135.3 ps
   * - hold FF, every mode
     - +4.7 ps
     - +6.8 ps
   * - synthesized / placed cells
     - 80,612 / 91,731
     - 80,088 / 91,622
   * - cell area
     - 14,250.4 um2
     - 14,279.5 um2
   * - wire length
     - 525,963 um
     - 522,908 um
   * - power outside the SRAMs / with them
     - 36.03 / 76.75 mW
     - 36.35 / 77.06 mW
   * - worst static drop
     - 1.32%
     - 1.29%
   * - coverage, lines / branches
     - 98.5% / 97.9%
     - 98.5% (2,403 of 2,440) / 97.9% (1,084 of 1,107)
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - testbench relock after the switch back to plan A
     - 2,023 symbols
     - 2,023 symbols (limit 4,000)

In every functional mode the worst setup figure is again rst_clock_n's
bound to the clock switch's flops (sign-off timing, func_a_g2 at SS)::

    path delay   rst_clock_n -> u_clock_switch.plan_sel_b_stage2_q   +21.8 ps
    clk_core     u_eq.sum_q[0] -> u_eq.square_q[26]                  +49.5 ps

The bound is a maximum delay of 0.9 ns at grade 2, with its input delay
taken at a clk_core register's clock pin 282.1 ps into the tree (r38:
281.5 ps). Its path runs 169.0 ps from the port's edge through four
buffers, the switch's clear gate and one more buffer (r38: 179.4 ps), so
the 9.5 ps gained since r38 lie on that path. The flow read the bound at +24.9 ps after routing. The
worst path between registers moved from a CORDIC stage pair (r38, +51.3 ps)
to the equalizer's power sum. The hold figure lies on a scan link in the
equalizer (``u_eq.g_tap[3].u_tap.x_q[8]`` to the scan input of
``u_eq.line_q[12][5]``).

The mutant survivors are 7 and 10 (all), as in every run since r29, and
100 (control), the port transfer condition of the egress mux's record of
the packet open at the port stuck at 1, which r38 drew as 101. Applied by
hand on a copy of the egress mux of commit 1c7c7be, it fails the host port
simulation's checks D and E (host port simulation notes, *Mutants by
hand*). One mutant of the draw over all modules was caught by a hang, and
one more was proved equivalent and not counted.

Release run (r42)
-----------------

``make signoff SIGNOFF_ARGS="--release -j 6"`` at commit b4fcac2 (the
record), in the same build folder; the command took 49 min and ended::

    PASS  slack        138 of 138 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  gatesim      24 of 24 items passed, 2822 s
    PASS  mutants      2 of 2 items passed, 2917 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

During the run only documents changed in the checkout; no RTL, testbench
source, constraint, flow script, view or sign-off file did. Its coverage,
mutant counts and survivors equal r41's, and so do its worst setup and hold
slack in every mode and corner. The own simulations and checks that the
make call ran after it all passed, and every planted fault and failing twin
failed as it must; the power breakdown gives at most 40.37 mW outside the
SRAMs at grade 2 (limit 43.6 mW) and a static drop of at most 1.44%
(limit 3%). Some figures of the integration notes were read from r42's
reports, because r42 replaced r41's in the build folder; the notes name
them.

Not run or not checked
----------------------

- No figure here was taken on a clean clone: r41's flow, hand-off and both
  sign-off runs ran in one build folder of the main checkout, the flow
  itself in a second checkout of the same commit whose build folder was
  then moved there (``make final`` in the main checkout then redid no
  stage). CI's steps run on a clean clone at each landing.
- The bound from rst_clock_n has moved between +12.3 and +48.3 ps over the
  last four layouts under the same constraints, and the testbench's relock
  after the switch back to plan A stays at 2,023 symbols since r38; neither
  was traced.
- The cut-frame simulation's checks 3 and 4 run at the base grade's clocks
  only, and its check 4 in plan A only.
- ``make eco-bad`` plants its misses on cells of r31's layout and was not
  run on r41. ``make eco-metal`` and its companions were not run, since
  release 2.5 has no metal-only change; they run at release 1.4's commit
  20bff90 (``make eco-bad`` at 2d52e54).
- ``make unit-cells`` was not run on release 2.5's RTL.
