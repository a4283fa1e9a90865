r27 and r28: carrier lock bits in metal, release 1.4
====================================================

Release 1.4 adds two fields to the dwell-log record, carrier locked at the
dwell's end (bit 35) and carrier lock lost in the dwell (bit 34), and makes
the change in metal only on release 1.3's base layers. The RTL change is
written as the next base-layer spin would take it (two registers in the hop
schedule, two record bits that were 0), and CI builds it through placement.
The release of record is release 1.3's routed layout with the new logic on
spare cells.

The start
---------

``make base`` extracts commit 89da1a2 (release 1.3) into build/base/source,
runs its own flow to GDS and stops unless the routed DEF's SHA-256 is run
r26's (437fcbbc...22c8). The rebuild took 13 minutes at four threads and
matched. Release 1.3's scripts and RTL stay as committed, so its database
can always be made again.

The logic difference
--------------------

``make eco-difference`` compares release 1.3's routed netlist with the new
RTL's synthesized netlist register by register: which registers are new, and
which read registers or ports that they did not read before::

    18418 registers before, 18420 after
    added: 2
      u_acq.u_hop_schedule.lock_lost, reads port scan_mode, u_acq.u_frame_flywheel.candidate, ... and 60 more
      u_acq.u_hop_schedule.lock_prev, reads u_car.u_lock.lock
    removed: 0
    reading registers or ports that they did not read before: 19
      u_acq.u_hop_schedule.dlog_record[34] (patched), now also reads u_acq.u_hop_schedule.lock_lost, u_acq.u_hop_schedule.lock_prev, u_car.u_lock.lock
      u_acq.u_hop_schedule.dlog_record[35] (patched), now also reads u_car.u_lock.lock
      u_acq.u_hop_schedule.frame_seq[0] (not patched), now also reads u_acq.u_hop_schedule.frame_in_dwell[0], ...
      ...
      u_host.u_crossing.up_count_q[1] (not patched), now also reads u_host.u_crossing.up_count_q[2], ...
    eco difference: the patch names every added register and every patched one reads something new

The 17 unpatched registers read more only in the new synthesis's structure
(frame_seq reads the dwell-end comparison through another path, up_count_q
through a shared carry). The equivalence proof below settles them. The
failing twin, release 1.3's own synthesized netlist taken as the new one,
ends with three misses (``make eco-difference-bad``). We first tried the
equivalence checker itself for the difference, on release 1.3's netlist
against the new one: it gave no answer within 900 s, with the two new
registers and the 190 spare flops without partner, and the structural
comparison of the two synthesized netlists' cones found 12,726 registers
whose cones differed, since synthesis does not give the same structure twice.

Release 1.3's layout already holds the record bits 35:32 and their copies in
the dwell log's holding register, because synthesis keeps constant
registers. Their inputs were a hold term (AND of the bit and the record
hold) alone. The change therefore adds the new state and rewires the inputs
of two existing registers; the holding register, the bank's write data and
the readout path stay as they are.

The metal-only change stage
---------------------------

``make eco-metal`` runs flow/eco_metal.tcl on release 1.3's final database
by the patch in flow/eco_patch.tcl. The stage resolves every net of the
patch on release 1.3's layout (by a pin of a named cell, so that no
synthesis net name decides), takes the spares' pins off their tie nets and
connects them, rewires the D pins of record bits 34 and 35, and destroys the
wires of every net whose pins changed. Every other routed net then keeps its
wires as fixed special shapes while global and detailed routing connect
only the changed nets, and gets its own wires back afterwards. The router
therefore cannot move a neighbour. Log lines::

    ECO: 23 nets with changed pins: _015935_, _015936_, _053810_, _064619_, _064620_, clknet_leaf_313__019000_, eco_frame_locked, ...
    ECO: 92905 nets held
    ECO: 0 cells added, 0 removed, 0 resized, 0 moved; 23 nets changed, 23 rerouted, 0 router violations

The stage took 1.7 minutes, of which 6 s of detailed routing. Spares used:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - cluster
     - function
   * - spare_6_5_inv_0
     - INVx2
     - 6_5, 9 um from the lock register
     - pilot lock from the carrier's lock register (its QN), to the record
   * - spare_8_7_inv_0
     - INVx2
     - 8_7
     - frame lock from the flywheel's lock register
   * - spare_9_7_inv_0, spare_9_7_inv_1
     - INVx2
     - 9_7
     - record made: the dwell-log valid register's input, buffered
   * - spare_11_9_flop_0
     - DFFHQNx1
     - 11_9, beside the record bits
     - lock_prev, pilot lock of the cycle before
   * - spare_11_9_flop_1
     - DFFHQNx1
     - 11_9
     - lock_lost, the falls of the dwell so far
   * - spare_11_9_oai21_0
     - OAI21x1
     - 11_9
     - falls up to this cycle: lock_lost or (lock_prev and not pilot lock)
   * - spare_11_9_nand3_0, spare_11_9_inv_0
     - NAND3x1, INVx2
     - 11_9
     - next lock_lost: falls up to this cycle while locked and not in reset
       nor at a record
   * - spare_11_9_mux_0
     - AO22x1
     - 11_9
     - record bit 35: pilot lock at a record, else the held bit (on both B
       pins, so no tie cell joins the netlist)
   * - spare_11_9_aoi21_0, spare_11_9_inv_1
     - AOI21x1, INVx2
     - 11_9
     - record bit 34: falls up to this cycle at a record, else the held bit

Left for later changes: 188 DFFHQNx1, 184 INVx2, 190 NAND2x1, 190 NOR2x1, 95
NOR3x1, 94 each of NAND3x1, AOI21x1, OAI21x1 and AO22x1, 95 TIELOx1 and 95
TIEHIx1. The first patch took the AO22's second B pin from the cluster's tie
high; the sign-off frozen check then counted the tie cell as added
(cells_added 1), because a cell without connections stands in no netlist.
With the held bit on both B pins it counts 0.

The two flops take the ungated leaf clknet_leaf_313 that clocks the record
bits, as the synthesized RTL clocks them (plain registers with no enable).
They join no scan chain, so their stuck-at faults and those of the new
gates are not tested by scan.

``make eco-equiv`` proves the changed layout's netlist equal to the new
RTL's synthesized netlist in 90 s (scan_en held at 0, clock gates taken as
enables). A proof against the RTL with the new synthesis's hints gave no
answer, because those hints do not fit a layout from release 1.3's
synthesis (the tools README has the lines).

Masks
-----

``make eco-masks`` flattens every layer of both GDS files after holding the
cells and their places equal::

       layer  shapes before  shapes after  area changed um2
       19/0         1781285       1781297            0.0001   M1
       20/0         1260789       1260837            0.9805   M2
       21/0         3511301       3511313            0.0266   V1
       25/0          499547        499571            0.0343   V2
       30/0          919879        919966            1.5604   M3
       35/0          195938        195973            0.0289   V3
       40/0          331787        331874            1.0908   M4
       45/0          125137        125155            0.0173   V4
       50/0          144048        144108            1.8997   M5
       55/0           25094         25106            0.0154   V5
       60/0           39211         39263            4.6816   M6
       65/0           13571         13593            0.0266   V6
       70/0           10690         10727            4.0604   M7

So the fab redoes M1 to M7 and V1 to V6; the base layers up to V0 stay. M1
changes by 72 nm2 only, where the M1 enclosure of a new V1 cut stands past a
cell pin's edge. The clock leaf's new route takes most of M6 and M7. On
release 1.2's GDS against release 1.3's the script reports the instances
changed and fails, as it must.

The record run
--------------

r27 is ``make eco-metal``, ``make handoff``, ``make clock-report`` and a whole
sign-off run with ``--record`` on the changed layout (build/eco), at commit
df4c347; commit 20bff90 holds its figures in runs/signoff.csv. It ended::

    PASS  frozen       6 of 6 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 700 s
    PASS  slack        69 of 69 items passed, 1455 s
    PASS  rtl          7 of 7 items passed, 2273 s
    PASS  gatesim      24 of 24 items passed, 3216 s
    PASS  mutants      2 of 2 items passed, 3580 s
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: antenna, levels, faults, record

frozen holds base layers, placement, pins, pin order, outline and ports to
release 1.3's DEF and counts 0 cells added, removed, resized or moved and 23
nets rerouted. equiv proves the changed layout against the new synthesized
netlist, and rtl against the new RTL (1,653 of 55,986 points rest on random
cycles, as in release 1.3). gatesim runs the twelve bench runs, plan_b with
its carrier_lock case among them, on the changed layout's netlist from three
random starts and from all ones. Mutants caught 28 of 30 and 18 of 20, with
release 1.3's four survivors (7, 10, 105, 106); coverage is 98.6% of lines
and 98.1% of branches, with every new line of hop_schedule covered. The own
checks passed on the changed layout (insertion, skew in every mode and
corner, SLVT 15.01%, outline, contacts, feed points, spares, trunks), each
failing twin failed, and the plan-switch, reset, equalizer and scan-shift
simulations passed, the last on the changed layout's netlist (eight chains,
2,419 and 2,420 flops, the two new flops in none).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r25)
     - release 1.4 (r27)
   * - cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 23
   * - spares used / left
     - 0 / 1,425
     - 12 / 1,413
   * - masks changed
     - not applicable
     - M1 to M7, V1 to V6 (M1 by 72 nm2)
   * - setup slack at SS, func_a / func_b / shift
     - +34.1 / +185.9 / +555.0 ps
     - +34.1 / +185.9 / +555.0 ps
   * - hold slack at FF, every mode
     - +8.7 ps
     - +8.7 ps
   * - clk_core insertion from the pin, func_a / func_b (SS)
     - 277.5 / 281.5 ps
     - 277.5 / 281.5 ps
   * - clk_core skew with the SRAMs (SS / FF), clk_host (SS)
     - 39.3 / 35.1, 7.5 ps over 16,948 registers
     - 39.3 / 35.1, 7.5 ps over 16,950 registers
   * - static drop VDD / VSS
     - 1.16 / 1.29%
     - 1.16 / 1.29%
   * - power, total / outside the SRAMs
     - 78.20 / 37.46 mW
     - 78.20 / 37.46 mW (+0.003 mW)
   * - wire length, timed endpoints
     - 520,904 um, 113,469
     - 521,255 um, 113,475
   * - synthesized cells (the sign-off count)
     - 79,170
     - 79,204, the new RTL's; the layout keeps release 1.3's cells

The new paths, worst over the four endpoints that the change feeds (the two
spare flops' D and record bits 34 and 35), from the sign-off timing:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func_a
     - +217.1 / +448.6 / +568.5 ps
     - +100.6 / +65.3 / +42.9 ps
   * - func_b
     - +459.6 / +691.1 / +811.0 ps
     - +100.6 / +65.3 / +42.9 ps
   * - shift
     - +8947.1 / +9178.6 / +9298.5 ps
     - +100.6 / +65.3 / +42.9 ps

The worst setup ends at record bit 35 and starts at the flywheel's slot
count, through the record-made signal and its two spare inverters; the worst
hold is the falls register's own loop through the OAI21, NAND3 and inverter.
The pilot lock's way from the carrier's lock register across the die (about
160 um, one spare INVx2) leaves +682.9 ps at func_a SS. No hold buffer was
needed, so no spare went to delay. The worst paths of the block are release
1.3's: func_a's is the CORDIC pair y_stage[2][17] to y_stage[3][14]
(+34.1 ps, below), func_b's and shift's are unchanged, and hold is +8.7 ps
at FF on a scan input between the carrier's constant registers, as in r25. What we would try next at the next base-layer
spin is in the section below.

r28, the release run
--------------------

r28 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
20bff90 with an empty build folder, then ``make clock-report``. It extracted
release 1.3's commit, ran its flow, and the routed DEF matched r26's hash;
the changed layout's DEF is byte for byte r27's (SHA-256 a9280da5...b7ec).
The run took 83 minutes::

    PASS  frozen       6 of 6 items passed, 226 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 31 passed; not applicable: antenna, levels, faults

Every own simulation and check passed and each failing twin failed (plan
switch, reset, equalizer comparison, scan shift on the changed layout's
netlist, insertion, skew, SLVT, outline, contacts, feed points, spares,
trunks, power breakdown), as did ``make eco-difference``, its failing twin,
``make eco-equiv`` and ``make eco-masks``; ``make signoff`` exited 0. The
clock report is line for line r27's.

func_a's margin between releases 1.2 and 1.3
--------------------------------------------

Read from the sign-off reports of runs r23 and r25 and timed again in
OpenSTA on each run's netlist, SS parasitics and constraints (the slacks
came out as sign-off's); no layout was run. The worst func_a paths are
different pairs of CORDIC stages. r23's worst is stage 1 to 2
(x_stage[1][1] to y_stage[2][12], +49.2 ps), which r25 times at +93.3 ps;
r25's worst is stage 2 to 3 (y_stage[2][17] to y_stage[3][14], +34.1 ps),
which r23 timed at +77.9 ps. On r25's worst pair:

.. list-table::
   :header-rows: 1

   * - ps
     - r23
     - r25
     - slack change
   * - launch clock arrival
     - 283.3
     - 282.7
     - +0.6
   * - capture clock arrival
     - 242.0
     - 237.4
     - -4.7
   * - reconvergence credit
     - 34.7
     - 28.9
     - -5.8
   * - data cells, clock to QN included
     - 838.2
     - 869.3
     - -31.0
   * - data wires
     - 7.5
     - 11.3
     - -3.8
   * - setup time
     - 39.7
     - 38.9
     - +0.9
   * - slack
     - +77.9
     - +34.1
     - -43.8

The clock costs about 10 ps there. The two flops split one tree level
higher in r25, after the load-sized leaves (BUFx8 against BUFx12f), so less
of the tree is shared, and the capture branch arrives 4.7 ps earlier. The
data path loses 34.8 ps at one net: the sign of the stage's first iteration
steers the second, and in r25 it reaches the second iteration through a
repair BUFx3 with 46 loads (113 ps slew), 56.5 ps slower than in r23, while
the first iteration itself is 34 ps faster.

The whole block moved, not the CORDIC alone. The worst slack of acq, eq and
car each fell by about 15 ps, and endpoints under 50 ps went from 2 to 73.
The repair after global route, with the same 20 ps margin, ended at 33.3 ps
in r22 and stopped at 23.2 ps in r25 (13,569 cells resized and 151 buffers
added against 2,842 resized and none added), which accounts for about 10 of
the 15 ps; the gain from the flow's estimate to sign-off fell by the other
5 ps (15.9 against 10.9 ps), for a reason we did not find. What we would try
next, at the next base-layer spin: a 35 ps setup margin for that repair
(22 endpoints lie between 34 and 40 ps, so the CORDIC alone would gain about
1 ps), a fanout limit or a duplicated gate on that sign net, keeping each
CORDIC stage's flops under one level-4 branch, and a stronger driver than
the full adder's sum into y_stage[3][14]. Not determined: which cells of
the two separately synthesized netlists match, and why r25's repair
stopped at its margin.

What was not checked
--------------------

A fall of pilot lock in a record's own cycle, or one cycle either side,
comes only with CTRL.run = 0 at a cycle that the register crossing decides,
so no bench run reaches it. That term of bit 34 rests on the equivalence
proofs (RTL, synthesized netlist, changed layout), not on a run; a planted
fault that drops it passes the bench. The new flops are not scanned. The
held dwell-log readout runs on plan B only, after a core reset. The new
paths' slack comes from the sign-off timing, whose SRAM views are typical
only, as before. The DRC deck again sampled 80 of 396 windows.
