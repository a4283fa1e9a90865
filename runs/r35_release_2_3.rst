r35: release 2.3, six port faults
=================================

Simulation at the ports against the interface document and the
specification of release 2.2 found six faults in the RTL, which release 2.0
had brought and releases 2.1 and 2.2 kept. Release 2.3 mends all six in one
RTL change and lays the block out again from synthesis, in the kept outline,
core and pins. Each fault has a simulation of the project's own that failed
on release 2.2's RTL and passes now. Runs r35a and r35b were stopped after
the clock tree. r35 was laid out to GDS and signed off with ``--record``, and
was then superseded, because it left 2,252 scan flops off the scan chains
(*Scan chains* below). Release 2.3's layout of record is r36, whose record is
*r36: release 2.3 laid out again*.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - fault
     - cause
     - test, on release 2.2's RTL and now
   * - A frame cut by CTRL.run = 0 is reduced at the next lock's first swap
       and its set enters the new lock's dwell 0, so frame 1 of that dwell
       is sliced against it (16APSK after QPSK: 35.9% EVM instead of
       0.52%); after a loss of lock likewise
     - acceptance compared dwell ids only (``ref_ok`` in ``stat``,
       ``accept`` in ``ring_slicer``), and dwell ids restart at every lock
     - ``make carrier-cut``, three seeds: 15 errors in check 1 and 6 in
       check 2 (bit 50 set on the cut frame's result and on a reduction
       that ended after the stop, frame 1 of the new lock at 35.9% to
       40.9% EVM); now CARRIER CUT PASS, frame 1 at 0.52%
   * - With clk_a stopped during a capture readout, the egress sends
       nothing and the host link answers nothing until the clock returns
     - ``egress_mux`` held the FIFO packet open until its last word and
       sent no answer meanwhile
     - ``make host-port`` check A, stops after 40 to 800 of 1,024 words:
       15 errors at each grade (no answer to PLAN_STATUS or SCRATCH within
       60 clk_host cycles, packet still open); now none, the trailer on the
       egress about 38 ns after clk_a's last edge
   * - rst_clock_n with rst_host_n leaves a packet open at the egress
       without the trailer, and the next answer reads as its next word
     - the record of the open packet was cleared by the host and plan
       resets together
     - ``make host-port`` check B: 4 errors at each grade; now the trailer
       with rst_clock_n and with rst_core_n. The three resets together
       still close no packet with the trailer (listed miss, see below)
   * - The start-up timeout applies a pending PLAN B while clk_a starts,
       and both leg enables are high for up to 0.475 ns, with a low phase
       of 0.275 ns on clk_core
     - a leg's select copy taken just before the select left it still
       turned the leg on, while the other leg saw it off
     - ``make clock-start``: 260 of 37,525 trials failed (narrowest low
       0.275 ns), grade 2 202 of 34,523 (0.2625 ns); now none, narrowest
       pulse 0.500 and 0.450 ns
   * - CAPTURE_STATUS reads done with the word count one short
     - done was set at the edge that completes the last word, one edge
       before its write moves the count
     - ``make host-port`` check C: 13 of 44 done reads short at the base
       grade, 7 of 46 at grade 2; now none
   * - A trailer in a capture packet's last word place reads as capture
       data (0xEE00_0000_0000_0000 is a legal capture word)
     - a cut with only the last payload word missing gave the whole
       packet's length and its tlast
     - ``make host-port`` check D: 8 errors at each grade; now every cut
       packet's length differs from its header's count

The host port simulation's check B keeps the case of all three resets
together and reports it as open. Power-up asserts the three together from
an unknown state, and the testbench of the specification powers up that way
at the minimum lengths (10, 16 and 16 ns) from random starts in its gate
level runs, where any trailer then is an error. No register can keep the
record across the three resets and still be known after that power-up, so
the three together clear it, and the interface document says so. A record
kept across them was written and simulated first (a 32-stage shift register
that cleared it only after 32 cycles of the host and clock resets together).
It met the fault's 24 ns case and passed the own simulations with an 80 ns
power-up, but by its design it leaves the record unknown after a power-up at
the minimum lengths, which the testbench's gate-level runs start from random
states, so it was dropped before those runs.

The change
----------

- ``stat``: two flags mark the filling frame and the reduced frame while the
  schedule is not running and move with the frame at the swap. A flagged
  reduction, or one that ends while the schedule does not run, does not
  enter, and its result has bit 50 at 0. ``ring_slicer`` takes every set
  that ``stat`` sends; its own dwell compare is gone (net 6 registers
  fewer). The reference model follows the same rule, and the bench cases
  that it regenerates are byte for byte the committed ones.
- ``egress_mux``: a count of payload words still due, on the slice side for
  a FIFO cut and on the port side across a host reset, closes a cut with
  two trailer words when one payload word is missing. The record of a
  packet open at the port is cleared only by a new synchronizer on clk_host
  whose input is asserted while all three resets are. When the core goes
  down (clock monitor) the packet on its way is cut at once and its rest is
  popped and dropped, and no FIFO packet starts until the core is up.
- ``clock_switch``: each leg's first select flop is held cleared while the
  select names the other leg. The three clears are kit AND gates inside the
  switch.
- ``capture``: done follows the stop by one edge.

Review and the layout runs
--------------------------

An independent review (items T1 to T3 of the review table) found that the
first form of the switch change held both select flops cleared, so the
enable register's input changed whenever the select changed on clk_host.
Run r35a was stopped after the clock tree for it, and only the first flop
now takes the hold.

Run r35b, with that change, read rst_clock_n's bound at -43.9 ps in
func_a_g2 after the clock tree (r31: +4.6 ps at that stage), over a path of
198 ps:

::

    450.00  770.00 ^ input external delay
     22.79  792.79 ^ load_slew18099/Y (BUFx6f_ASAP7_75t_SL)
       ...  four more buffers up the die
      9.66  905.30 v _115700_/Y (NAND2x2_ASAP7_75t_SL)     at x 169 um
     16.29  921.59 ^ _115701_/Y (NOR2x1_ASAP7_75t_SL)
     42.18  963.76 ^ two buffers west, 60 um
      4.32  968.08 ^ u_clock_switch.plan_sel_b_stage1_q/RESETN   at x 106 um
            -43.88   slack (VIOLATED)

Synthesis had merged the select into the clear as two gates, and placement
put them by the plan select on the host side, so they stayed there when the
clock-tree stage moved the switch to the centre of its sinks. The clears are
now kit gates named inside the switch, which that stage moves with it, and
rst_clock_n passes one gate. Run r35 then read func_a_g2 at +1.7 ps after
the clock tree and +20.7 ps at global route (r31: +4.6 and +17.9 ps).

Run r35
-------

The flow ran from synthesis to GDS at commit 650ad2d in 1 h 20 min. The ECO
stage found every scene at its aim and left the routed database unchanged,
and the router ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, SS; hold FF)
     - func_a_g2
     - func_a
     - func_b_g2
     - hold
   * - placed (ideal clocks)
     - -9.8 ps
     - +87.2 ps
     - +177.3 ps
     - +31.3 ps at SS
   * - clock tree
     - +1.7 ps (r31: +4.6)
     - +52.5 ps
     - +114.5 ps
     - +7.2 ps
   * - global route
     - +20.7 ps (r31: +17.9)
     - +70.7 ps
     - +133.9 ps
     - +7.5 ps
   * - routed and final
     - +38.7 ps (r31: +40.1)
     - +102.5 ps
     - +165.4 ps
     - +7.3 ps

Sign-off
--------

The whole sign-off run on r35 (commit 442a3f1, ``make signoff
SIGNOFF_ARGS=--record``, four threads, about 2 h 20 min for the command) ended::

    FAIL  crossings    19 of 23 items passed, 860 s
            fail unlisted/func_a: 2 crossings with no [[crossing]] entry:
            u_host.u_plan_select.select_q (clk_host) to
            u_clock_switch.plan_sel_a_stage1_q (clk_a), ... plan_sel_b_stage1_q (clk_b)
    PASS  slack        138 of 138 items passed, 3695 s
    PASS  gatesim      24 of 24 items passed, 6347 s
    PASS  mutants      2 of 2 items passed, 7562 s
    SIGNOFF FAIL sifaka_evm (not signed off): 29 passed; failed: crossings;
    not applicable: antenna, levels, faults, record

The plan select's hold-clear of the legs' first flops had no entry. With a
reset entry for it (commit eb7f11f), ``signoff run --only crossings`` on the
same layout passed 24 of 24 items. The whole run was not repeated, and no
run in the release form was made, so nothing was recorded: runs/signoff.csv
keeps r31's figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r31 (release 2.1 and 2.2)
     - r35
   * - setup SS, func_a / func_b / shift / capture
     - +97.5 / +223.2 / +506.0 / +506.0 ps
     - +98.3 / +223.8 / +569.4 / +569.4 ps
   * - setup SS, func_a_g2 / func_b_g2
     - +46.5 / +160.7 ps
     - +45.9 / +161.3 ps
   * - hold FF, every mode
     - +5.3 ps
     - +6.4 ps
   * - rst_clock_n's bound, func_a_g2
     - +47.5 ps
     - +48.3 ps
   * - synthesized / placed cells
     - 79,751 / 89,534
     - 79,331 / 89,671
   * - cell area
     - 14,059.5 um2
     - 14,083.8 um2
   * - power outside the SRAMs / with them
     - 36.71 / 77.42 mW
     - 36.46 / 77.17 mW
   * - worst static drop
     - 1.28%
     - 1.29%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 98.6% / 98.1%
     - 98.5% / 97.9%

The worst setup path of func_a_g2 runs in the CORDIC
(u_car.u_cordic.x_stage[0][2] to y_stage[1][17]), and the worst hold path on
an equalizer tap. The testbench's relock after the switch back to plan A
takes 86 symbols (r31: 2,022); the limit is 4,000. The cause was not traced.
After the command, ``make signoff`` ran the own simulations and checks:
every simulation passed and every planted fault failed as it must, the host
port simulation with its one open case. Every own check passed and every
failing twin failed as it should: clock insertion and skew in all six modes
at SS and FF, SLVT at 8.89% of the cells, the outline (starting utilization
53.92%), contacts, feed points, spares (all free), trunks, and the power
breakdown with grade 2's bounds (at most 40.49 mW and 1.43%). ``make
signoff`` exited 1, from the sign-off command's FAIL.

The equivalence step of CI (``make equiv``) ended undecided on r35's placed
netlist within its 600 s, and again within 1,800 s, with the three resets
named and on the synthesized netlist. It is listed as an open miss.

Scan chains
-----------

After the sign-off, CI's floorplan check on a clean clone of commit 00db5af
found 2,252 scan flops in no chain::

    MISS: scan flop u_stat.u_reducer.u_power_divider.remainder\[9\]$_DFFE_PP_ is in no chain
    check_floorplan: 2252 misses

The chains held 15,984 of the 18,236 scan flops (seven of 2,072 or 2,073
and the host chain of 1,477). Global placement had given the 2,252 the LVT
master (SDFHx1_ASAP7_75t_L) before stitching, and the stitcher took only the
swap stage's SDFHx1_ASAP7_75t_R. The layout r35 therefore has them off the
chains. The sign-off's checks do not count chain membership, and the
scan-shift simulation shifts through the chains as they are, so neither saw
it. Commit 149c7e6 makes the stitcher take every SDFH flop. With it, a
placement of the same RTL (``make place`` on r35's stages up to global
placement, then ``make check-floorplan``) stitched all 18,236 in chains of
2,394 or 2,395 and 1,477, and the check passed. r35 was not laid out again
with it.

Not run or not checked
----------------------

- ``make eco-bad`` plants its misses on cells of r31's layout; it was run
  at commit 2d52e54 (runs r33a to r33d) and not on r35's layout.
- The clock start simulation runs the RTL without delays, so no
  synchronizer resolves late; the margins for late resolution (a leg's last
  pulse within two and a half of its periods, the other's first after
  three) are derived, not simulated.
- The lag between the schedule's running signal and the symbol tags, on
  which the cut frame's flag rests (review item T3), was not measured.
- The locked testbench does not reach the new egress and clock-switch
  branches: its mutant check leaves two new survivors (94, the clock reset
  taken off the A leg's hold-clear, and 97, the two-trailer count at the
  port), which the clock start and host port simulations kill when the
  mutant is applied by hand (clk_core unknown from power-up; check D).
