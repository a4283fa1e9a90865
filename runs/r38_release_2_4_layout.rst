r38 and r39: release 2.4, the closing run after the three resets
================================================================

Release 2.3 closed a packet left open at the egress with the error trailer
after rst_host_n alone or with rst_core_n or rst_clock_n, but not after the
three resets together. Run r38 lays out release 2.4's RTL from synthesis in
the kept outline, core and pins and is its layout of record, with its whole
sign-off run with ``--record``. Run r39 is the release-form sign-off on it.

Cause and fix
-------------

The egress keeps the record of the packet open at the port
(``port_open_q``, ``port_words_due_q``) across every reset but the three
together, which clear it so that power-up starts from a known state. After
the three together the block therefore sent no trailer, and the next answer
became payload of the open packet. With only the last payload word missing,
the answer completed the header's count and a host took the packet as whole
with the answer as its last record.

The block cannot tell power-up from the same reset in mid-traffic, so what
it sends after the three must suit both an open packet, cut at any of its
words, and none. It now sends a closing run of 1,025 error trailer words,
tlast on the last alone, before any other word (``egress_mux``, commit
3109a50). 1,025 is one more than the longest payload, so any open packet
runs past its header's count and the length rule finds it cut, and a run at
a packet start is discarded up to its tlast (interface document, *Egress
packets*). The run is counted twice: on the sending side, which may run
ahead by the register slice's two words, and at the port, so that
rst_host_n during the run resumes it from the words not yet taken.

Tests
-----

Run at commit e481254, whose RTL is release 2.3's, the new checks fail:

- The host port simulation's check B (capture readouts cut by the three
  resets, at both grades) gave 36 errors at each grade, the first
  ``power-up: egress word 1 after the three resets is 8240800000000008
  last 1 at 95.130 ns, expected error trailer 1 of 1025 without tlast``.
- The cut-frame simulation's check 3 (a dwell-log readout of a running
  schedule, 20 records or more, cut by the three resets 1 ns after the
  clk_host edge that took its first record, and again before its last) gave
  27 errors over three seeds, the first at a cut
  ``egress word 8250800000000008 with tlast 1 after 0 words of the closing
  run, expected error trailer 1 of 1025``. In the second scene the answer to
  READ PLAN_STATUS completed the readout's count of 20.

On the RTL of release 2.4 both pass, and ``make host-port-bad`` (every
closing run one word short) fails on check B as it must. The testbench's
egress monitor is the specification's copy, which follows the length rule.

Run r38
-------

The flow ran from synthesis to GDS (``make final``, four threads, 37 min)
in an empty build folder on the inputs of commit 914fa44; no RTL,
constraint or flow file changed after it up to the record. Synthesis gave
80,619 cells (18,285 registers, 18,073.1 um2), against 79,759 from release
2.3's RTL by the same script; the kept-unit synthesis (``make unit-cells``)
puts the host unit at 18,198 cells against 19,669, so the difference is
within the synthesis noise that the README lists and is not the change's.
The router ended with 0 violations, and the ECO stage found every scene at
its aim and left the routed database unchanged.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, SS; hold FF)
     - func_a_g2
     - func_a
     - func_b_g2
     - hold
   * - placed (ideal clocks)
     - -14.2 ps (r36: -54.6)
     - +82.8 ps
     - +204.1 ps
     - +32.0 ps at SS
   * - clock tree
     - -56.1 ps (r36: -5.4)
     - -5.5 ps
     - +54.9 ps
     - +3.2 ps
   * - global route
     - -14.3 ps (r36: -3.9)
     - +35.7 ps
     - +95.7 ps
     - +6.7 ps
   * - routed and final
     - +17.1 ps (r36: +29.7)
     - +67.1 ps
     - +128.2 ps
     - +5.0 ps

Global route ended with no overflow (its first routes were 1,183 tracks
short on 1,175 edges; the tightest area at 94%). The worst ends after
routing are rst_clock_n's bound to the clock switch's flops, as in r36.

``make equiv``: the placed netlist is equivalent to the RTL (``Verdict:
EQUIVALENT``). ``make check-floorplan``: seven chains of 2,394 or 2,395 scan
flops on the core tree and one of 1,499 on the host tree,
``check_floorplan: pass``. ``make check-gate-nesting``: ``289 clock gates,
0 behind another gate: pass``. ``make handoff``: twelve timing models, 531
arcs each, 0 missing, 0 misses against flat timing; the LEF is byte for
byte release 2.3's.

Sign-off with ``--record`` (r38)
--------------------------------

A first start of ``make signoff`` stopped at the lock check, which found the
own simulations' host link changed from the specification's copy (its
length rule had been added at commit 6de3147). The host link went back to
its locked form at commit bca93f1, every own simulation passed with it and
every failing twin failed (``make -k -j 3 sim-checks``), and the run was
started again. ``make signoff SIGNOFF_ARGS="--record -j 6"`` at commit
bca93f1, in the build folder of the flow run; the command took 53 min and
ended::

    PASS  bench        17 of 17 items passed, 971 s
    PASS  slack        138 of 138 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 2789 s
    PASS  mutants      2 of 2 items passed, 2995 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

The record is commit 539f0c1. The same make call then ran the own
simulations and checks on r38 (``make -k sim-checks own-checks
own-checks-bad``): every simulation passed and every planted fault failed
as it must, and every own check passed and every failing twin failed
(SLVT 13.76% of the cells, starting utilization 54.14%, spares all free,
grade 2 at most 40.02 mW outside the SRAMs and a drop of at most 1.47%).
The host port simulation's check E was not yet part of that run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r36 (release 2.3)
     - r38
   * - setup SS, func_a / func_b / shift / capture
     - +74.8 / +200.7 / +569.2 / +569.2 ps
     - +62.3 / +185.5 / +565.9 / +565.9 ps
   * - setup SS, func_a_g2 / func_b_g2
     - +24.8 / +138.2 ps
     - +12.3 / +123.0 ps
   * - hold FF, every mode
     - +6.6 ps
     - +4.7 ps
   * - synthesized / placed cells
     - 79,752 / 90,500
     - 80,612 / 91,731
   * - cell area
     - 14,178.8 um2
     - 14,250.4 um2
   * - wire length
     - 525,292 um
     - 525,963 um
   * - power outside the SRAMs / with them
     - 37.74 / 78.46 mW
     - 36.03 / 76.75 mW
   * - worst static drop
     - 1.28%
     - 1.32%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - testbench relock after the switch back to plan A
     - 86 symbols
     - 2,023 symbols (limit 4,000)

In every functional mode the worst setup figure is rst_clock_n's bound to
the clock switch's flops, as in r36 (sign-off timing reports, func_a_g2 at
SS)::

    path delay   rst_clock_n -> u_clock_switch.leg_a_seen_stage2_q   +12.3 ps
    clk_core     u_car.u_cordic.y_stage[0][0] -> y_stage[1][16]       +51.3 ps

The bound's input delay is taken at a clk_core register's clock pin,
281.5 ps into the tree, and the path runs 179.4 ps from the port's edge
through four buffers, the switch's clear gate and one more buffer. The flow
read it at +17.1 ps after routing. The bound has lost 36 ps since r35
(+48.3 ps); the cause was not traced. The testbench's relock after the
switch back to plan A went from 86 to 2,023 symbols, near r31's 2,022. The
closing run after power-up moves the bench's traffic start from 590.1 to
2,382.1 ns, so the switch meets the frames at another phase; that this is
the cause was not traced.

The mutant survivors are 7 and 10 (all), as in every run since r29, and
100 and 101 (control), both in the egress mux's record of the packet open
at the port. Applied by hand on a copy of the egress mux, each fails the
host port simulation's checks D and E (host port simulation notes, *Mutants
by hand*). Check E, written to kill mutant 101 with m_axis_tready held low
at a host reset, also found a fault of release 2.3's two-trailer rule: with
tready still low after the release, the answer to the next command takes
the second trailer's place. It is a listed miss of that simulation and is
not mended in this release.

Release run (r39)
-----------------

``make signoff SIGNOFF_ARGS="--release -j 6"`` at commit 539f0c1 (the
record), in the same build folder; the command took 50 min and ended::

    PASS  slack        138 of 138 items passed, 1050 s
    PASS  bench        17 of 17 items passed, 1608 s
    PASS  gatesim      24 of 24 items passed, 2833 s
    PASS  mutants      2 of 2 items passed, 2978 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

During the run only documents and the host port simulation changed in the
checkout; no RTL, testbench source, constraint, flow script, view or
sign-off file did. Coverage is 98.5% of lines (2,406 of 2,443) and 97.9% of branches (1,084 of
1,107), and the mutants were caught 28 of 30 (one more proved equivalent)
and 18 of 20 in control logic, with the same four survivors. Check E of the
host port simulation was merged while the command ran (commit 915c913), so
the own simulations that the make call ran after it include it: each
passed, the host port simulation at both grades with its listed miss
printed as ``OPEN: host port check E, 2 lines``, every planted fault failed
as it must, and every own check passed with its failing twin failing. The
power breakdown gives at most 40.02 mW outside the SRAMs at grade 2 (limit
43.6 mW) and a static drop of at most 1.47% against 1.33% in the sign-off
run (limit 3%).

Not run or not checked
----------------------

- No figure here was taken on a clean clone: r38's flow, hand-off and both
  sign-off runs ran in one build folder of the main checkout. CI's steps
  run on a clean clone at each landing.
- The loss of rst_clock_n's bound since r35, the flow-to-sign-off
  difference on it (+17.1 against +12.3 ps in func_a_g2) and the cause of
  the testbench's longer relock were not traced.
- The cut-frame simulation's check 3 runs at the base grade's clocks only.
- ``make eco-bad`` plants its misses on cells of r31's layout and was not
  run on r38. ``make eco-metal`` and its companions were not run, since
  release 2.4 has no metal-only change.
- ``make unit-cells`` was run on the same RTL before r38, not on r38's
  synthesis.
